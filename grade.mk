# ==============================================================================
# grade.mk    The 133 MHz speed grade, in build folders of its own
# ==============================================================================

# The grade is release 1.1's function, the RTL with ECO 1's patches applied
# to a copy, implemented afresh from synthesis at both levels with the core
# clock at 7.5 ns. Its builds run the lane and top flows again in folders of
# their own, with the period and its setup uncertainty in the environment,
# where the constraints read them. Release 1.1's builds are left as they are.

.PHONY: grade grade-lane grade-top

GRADE_PERIOD     := 7.5
GRADE_SETUP      := 0.225
GRADE_LANE_BUILD := build/fse_lane_133
GRADE_TOP_BUILD  := build/fse_top_133
GRADE_LANE_SETTINGS := flow/lane/grade_133.tcl

GRADE_VARS := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP) \
              LANE_BUILD=$(GRADE_LANE_BUILD) LANE_VIEWS=$(GRADE_LANE_BUILD)/views \
              LANE_GRADE_SETTINGS=$(GRADE_LANE_SETTINGS) \
              TOP_BUILD=$(GRADE_TOP_BUILD) TOP_RTL="$(ECO_RTL)" TOP_PINS_FROM=build/fse_top/final.def

grade: grade-lane grade-top

grade-lane:
	$(MAKE) --no-print-directory lane-final $(GRADE_VARS)

# The top is synthesized from the patched copy that make eco-src writes, and
# its pins are placed as in release 1.1's top, which the ECO keeps.
grade-top: eco-src
	$(MAKE) --no-print-directory top-final top-views $(GRADE_VARS)

# make grade-run TARGETS=...: any other target of the lane or top flows in
# the grade's folders, such as lane-place
grade-run:
	$(MAKE) --no-print-directory $(TARGETS) $(GRADE_VARS)

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

.PHONY: signoff-lane-133 signoff-top-133

signoff-lane-133: $(ECO_BUILD)/design.json
	$(call signoff_level,signoff/fse_lane_133.toml,build/signoff/fse_lane_133.log)

signoff-top-133: $(ECO_BUILD)/design.json
	$(call signoff_level,signoff/fse_top_133.toml,build/signoff/fse_top_133.log)

# The own checks of make sim-checks, flat-checks, ir-maps and handoff read
# the grade's builds, sign-off runs and patched sources with these, and
# write to folders of the grade's own.
GRADE_SIGNOFF_LANE := build/signoff/fse_lane_133
GRADE_SIGNOFF_TOP  := build/signoff/fse_top_133

GRADE_READS := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP) \
               LANE_BUILD=$(GRADE_LANE_BUILD) LANE_VIEWS=$(GRADE_LANE_BUILD)/views \
               TOP_BUILD=$(GRADE_TOP_BUILD) TOP_NETLIST=$(GRADE_TOP_BUILD)/final.v \
               SIGNOFF_LANE=$(GRADE_SIGNOFF_LANE) SIGNOFF_TOP=$(GRADE_SIGNOFF_TOP) \
               FLAT_LANE_SIGNOFF=$(GRADE_SIGNOFF_LANE) FLAT_TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP) \
               SIM_BUILD=$(GRADE_TOP_BUILD)/simchecks SIM_BENCH=$(ECO_SRC)/tb/fse_tb.sv XCHECK_RTL=$(ECO_SRC)/rtl \
               FLAT_BUILD=$(GRADE_TOP_BUILD)/flatchecks IR_MAP_DIR=build/ir_maps_133 \
               HANDOFF=build/handoff_133 HANDOFF_TOP_BUILD=$(GRADE_TOP_BUILD) \
               HANDOFF_TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP) HANDOFF_BIST=$(GRADE_TOP_BUILD)/simchecks/bist

.PHONY: grade-sim-checks grade-flat-checks grade-ir-maps grade-handoff

grade-sim-checks:
	$(MAKE) --no-print-directory sim-checks $(GRADE_READS)

grade-flat-checks:
	$(MAKE) --no-print-directory -k flat-checks $(GRADE_READS)

grade-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(GRADE_READS)

grade-handoff:
	$(MAKE) --no-print-directory handoff $(GRADE_READS)
