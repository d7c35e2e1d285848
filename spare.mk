# ==============================================================================
# spare.mk    Release 1.3: both grades with spare cells, in folders of their own
# ==============================================================================

# Release 1.3 is release 1.1's function, the RTL with ECO 1's patches applied
# to a copy, implemented afresh from synthesis at 120 MHz and at 133 MHz with
# spare cells placed before global placement. Its builds run the lane and top
# flows again with the spare stage, in folders of their own. The top places
# its pins as release 1.1's top has them. Releases 1.1 and 1.2 are left as
# they are.

.PHONY: spare spare-lane spare-top spare-133 spare-lane-133 spare-top-133 spare-run spare-133-run

SPARE_LANE_BUILD     := build/fse_lane_spare
SPARE_TOP_BUILD      := build/fse_top_spare
SPARE_LANE_133_BUILD := build/fse_lane_spare_133
SPARE_TOP_133_BUILD  := build/fse_top_spare_133

SPARE_VARS := LANE_SPARES=1 TOP_SPARES=1 \
              LANE_BUILD=$(SPARE_LANE_BUILD) LANE_VIEWS=$(SPARE_LANE_BUILD)/views \
              TOP_BUILD=$(SPARE_TOP_BUILD) TOP_RTL="$(ECO_RTL)" TOP_PINS_FROM=build/fse_top/final.def

SPARE_133_VARS := LANE_SPARES=1 TOP_SPARES=1 \
                  CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP) \
                  LANE_BUILD=$(SPARE_LANE_133_BUILD) LANE_VIEWS=$(SPARE_LANE_133_BUILD)/views \
                  LANE_GRADE_SETTINGS=$(GRADE_LANE_SETTINGS) \
                  TOP_BUILD=$(SPARE_TOP_133_BUILD) TOP_RTL="$(ECO_RTL)" TOP_PINS_FROM=build/fse_top/final.def

spare: spare-lane spare-top
spare-133: spare-lane-133 spare-top-133

spare-lane:
	$(MAKE) --no-print-directory lane-final $(SPARE_VARS)

spare-lane-133:
	$(MAKE) --no-print-directory lane-final $(SPARE_133_VARS)

# The top is synthesized from the patched copy that make eco-src writes.
spare-top: eco-src
	$(MAKE) --no-print-directory top-final top-views $(SPARE_VARS)

spare-top-133: eco-src
	$(MAKE) --no-print-directory top-final top-views $(SPARE_133_VARS)

# make spare-run TARGETS=...: any other target of the lane or top flows in
# the 120 MHz spare folders, such as lane-place; spare-133-run in the 133 MHz
# ones
spare-run:
	$(MAKE) --no-print-directory $(TARGETS) $(SPARE_VARS)

spare-133-run:
	$(MAKE) --no-print-directory $(TARGETS) $(SPARE_133_VARS)

# ------------------------------------------------------------------------------
# Floorplan check with the spare rules
# ------------------------------------------------------------------------------

.PHONY: spare-floorplan spare-floorplan-133

spare-floorplan:
	python3 scripts/check_floorplan.py --spares --level lane --def $(SPARE_LANE_BUILD)/place.def
	LANE_VIEWS=$(SPARE_LANE_BUILD)/views python3 scripts/check_floorplan.py --spares --level top --def $(SPARE_TOP_BUILD)/place.def

spare-floorplan-133:
	python3 scripts/check_floorplan.py --spares --level lane --def $(SPARE_LANE_133_BUILD)/place.def
	LANE_VIEWS=$(SPARE_LANE_133_BUILD)/views python3 scripts/check_floorplan.py --spares --level top --def $(SPARE_TOP_133_BUILD)/place.def

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

.PHONY: signoff-lane-spare signoff-top-spare signoff-lane-spare-133 signoff-top-spare-133

signoff-lane-spare: $(ECO_BUILD)/design.json
	$(call signoff_level,signoff/fse_lane_spare.toml,build/signoff/fse_lane_spare.log)

signoff-top-spare: $(ECO_BUILD)/design.json
	$(call signoff_level,signoff/fse_top_spare.toml,build/signoff/fse_top_spare.log)

signoff-lane-spare-133: $(ECO_BUILD)/design.json
	$(call signoff_level,signoff/fse_lane_spare_133.toml,build/signoff/fse_lane_spare_133.log)

signoff-top-spare-133: $(ECO_BUILD)/design.json
	$(call signoff_level,signoff/fse_top_spare_133.toml,build/signoff/fse_top_spare_133.log)

# The own checks of make sim-checks, flat-checks, ir-maps and handoff read
# each spare grade's builds, sign-off runs and patched sources with these,
# and write to folders of that grade's own.
SPARE_READS := LANE_BUILD=$(SPARE_LANE_BUILD) LANE_VIEWS=$(SPARE_LANE_BUILD)/views \
               TOP_BUILD=$(SPARE_TOP_BUILD) TOP_NETLIST=$(SPARE_TOP_BUILD)/final.v \
               SIGNOFF_LANE=build/signoff/fse_lane_spare SIGNOFF_TOP=build/signoff/fse_top_spare \
               FLAT_LANE_SIGNOFF=build/signoff/fse_lane_spare FLAT_TOP_SIGNOFF=build/signoff/fse_top_spare \
               SIM_BUILD=$(SPARE_TOP_BUILD)/simchecks SIM_BENCH=$(ECO_SRC)/tb/fse_tb.sv XCHECK_RTL=$(ECO_SRC)/rtl \
               FLAT_BUILD=$(SPARE_TOP_BUILD)/flatchecks IR_MAP_DIR=build/ir_maps_spare \
               HANDOFF=build/handoff_spare HANDOFF_TOP_BUILD=$(SPARE_TOP_BUILD) \
               HANDOFF_TOP_SIGNOFF=build/signoff/fse_top_spare HANDOFF_BIST=$(SPARE_TOP_BUILD)/simchecks/bist

SPARE_133_READS := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP) \
                   LANE_BUILD=$(SPARE_LANE_133_BUILD) LANE_VIEWS=$(SPARE_LANE_133_BUILD)/views \
                   TOP_BUILD=$(SPARE_TOP_133_BUILD) TOP_NETLIST=$(SPARE_TOP_133_BUILD)/final.v \
                   SIGNOFF_LANE=build/signoff/fse_lane_spare_133 SIGNOFF_TOP=build/signoff/fse_top_spare_133 \
                   FLAT_LANE_SIGNOFF=build/signoff/fse_lane_spare_133 FLAT_TOP_SIGNOFF=build/signoff/fse_top_spare_133 \
                   SIM_BUILD=$(SPARE_TOP_133_BUILD)/simchecks SIM_BENCH=$(ECO_SRC)/tb/fse_tb.sv XCHECK_RTL=$(ECO_SRC)/rtl \
                   FLAT_BUILD=$(SPARE_TOP_133_BUILD)/flatchecks IR_MAP_DIR=build/ir_maps_spare_133 \
                   HANDOFF=build/handoff_spare_133 HANDOFF_TOP_BUILD=$(SPARE_TOP_133_BUILD) \
                   HANDOFF_TOP_SIGNOFF=build/signoff/fse_top_spare_133 HANDOFF_BIST=$(SPARE_TOP_133_BUILD)/simchecks/bist

.PHONY: spare-sim-checks spare-flat-checks spare-ir-maps spare-handoff \
        spare-133-sim-checks spare-133-flat-checks spare-133-ir-maps spare-133-handoff

spare-sim-checks:
	$(MAKE) --no-print-directory sim-checks $(SPARE_READS)

spare-flat-checks:
	$(MAKE) --no-print-directory -k flat-checks $(SPARE_READS)

spare-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(SPARE_READS)

spare-handoff:
	$(MAKE) --no-print-directory handoff $(SPARE_READS) HANDOFF_SPARES=1

spare-133-sim-checks:
	$(MAKE) --no-print-directory sim-checks $(SPARE_133_READS)

spare-133-flat-checks:
	$(MAKE) --no-print-directory -k flat-checks $(SPARE_133_READS)

spare-133-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(SPARE_133_READS)

spare-133-handoff:
	$(MAKE) --no-print-directory handoff $(SPARE_133_READS) HANDOFF_SPARES=1
