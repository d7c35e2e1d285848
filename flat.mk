# ==============================================================================
# flat.mk    Flat checks across the lane and the top
# ==============================================================================

# The checks judge the layouts and sign-off reports that exist and build
# nothing, so they name no stage as a prerequisite. Sign-off writes its
# parasitics and reports under build/signoff/NAME unless told otherwise.
FLAT_BUILD        ?= build/flatchecks
FLAT_TOP_SIGNOFF  ?= build/signoff/fse_top
FLAT_LANE_SIGNOFF ?= build/signoff/fse_lane
# the bench of the power runs, the released one unless an ECO brings its own
POWER_BENCH       ?= tb/fse_tb.sv
# inputs whose worst paths the fill timing reports apart, none unless an ECO names them
FILL_THROUGH      ?=
FILL_THROUGH_PATCH ?=

.PHONY: flat-checks flat-timing boundary-timing boundary-trial ir-budget power-ratio fill-timing

# make -k flat-checks runs every check whatever the others give.
flat-checks: flat-timing boundary-timing ir-budget power-ratio fill-timing

# ------------------------------------------------------------------------------
# Flat timing and core clock
# ------------------------------------------------------------------------------

flat-timing:
	python3 scripts/flat_timing.py --top-netlist $(TOP_BUILD)/final.v --lane-netlist $(LANE_BUILD)/final.v \
	    --top-parasitics $(FLAT_TOP_SIGNOFF)/parasitics --lane-parasitics $(FLAT_LANE_SIGNOFF)/parasitics \
	    --threads $(THREADS) --out $(FLAT_BUILD)/flat_timing

# ------------------------------------------------------------------------------
# Lane boundary on the lane's view and flat
# ------------------------------------------------------------------------------

# The worst boundary paths at the top on the lane's timing view, timed again
# flat with sign-off's parasitics of both levels.
boundary-timing:
	python3 scripts/boundary_timing.py --top-netlist $(TOP_BUILD)/final.v --lane-netlist $(LANE_BUILD)/final.v \
	    --lane-database $(LANE_BUILD)/final.odb --lane-views $(LANE_VIEWS) --lane-logs $(LANE_BUILD)/logs \
	    --top-parasitics $(FLAT_TOP_SIGNOFF)/parasitics --lane-parasitics $(FLAT_LANE_SIGNOFF)/parasitics \
	    --threads $(THREADS) --out $(FLAT_BUILD)/boundary_timing

# A trial of the same check on lane views written from sign-off's
# parasitics, in a folder of its own. It leaves the flow's views as they are.
TRIAL_VIEWS   := $(FLAT_BUILD)/lane_views_signoff
TRIAL_SPEF    := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

boundary-trial:
	@mkdir -p $(TRIAL_VIEWS)
	@for corner in $(TRIAL_SPEF); do \
	    TRIAL_CORNER=$${corner%%:*} TRIAL_VIEWS=$(TRIAL_VIEWS) TRIAL_SPEF=$(FLAT_LANE_SIGNOFF)/parasitics/$${corner#*:}.spef \
	    $(PNR) -log $(TRIAL_VIEWS)/views_$${corner%%:*}.log scripts/lane_views_signoff.tcl > /dev/null 2>&1 \
	    || { grep -i error $(TRIAL_VIEWS)/views_$${corner%%:*}.log; exit 1; }; \
	done
	python3 scripts/boundary_timing.py --top-netlist $(TOP_BUILD)/final.v --lane-netlist $(LANE_BUILD)/final.v \
	    --lane-database $(LANE_BUILD)/final.odb --lane-views $(TRIAL_VIEWS) --lane-logs $(TRIAL_VIEWS) \
	    --top-parasitics $(FLAT_TOP_SIGNOFF)/parasitics --lane-parasitics $(FLAT_LANE_SIGNOFF)/parasitics \
	    --threads $(THREADS) --out $(FLAT_BUILD)/boundary_trial

# ------------------------------------------------------------------------------
# Timing with metal fill
# ------------------------------------------------------------------------------

# Fill is drawn in the GDS alone, so sign-off and the checks above time
# both levels without it. Each level is extracted again as the flow
# extracts it, once as it is and once with the fill near its signal wires
# added as grounded metal, and the top is timed on lane views from each
# extraction and flat. A negative slack fails the target.
fill-timing:
	FILL_THROUGH=$(FILL_THROUGH) FILL_THROUGH_PATCH=$(FILL_THROUGH_PATCH) python3 scripts/fill_timing.py --top-build $(TOP_BUILD) --lane-build $(LANE_BUILD) --lane-views $(LANE_VIEWS) \
	    --extractor "$(EXTRACTOR)" --pnr "$(PNR)" --threads $(THREADS) --out $(FLAT_BUILD)/fill_timing

# ------------------------------------------------------------------------------
# IR budget
# ------------------------------------------------------------------------------

ir-budget:
	python3 scripts/ir_budget.py --top $(FLAT_TOP_SIGNOFF)/report.json --lane $(FLAT_LANE_SIGNOFF)/report.json

# ------------------------------------------------------------------------------
# Power ratio
# ------------------------------------------------------------------------------

# Both workloads run on the routed netlists, and their activity is weighed
# with the typical parasitics of both levels.
power-ratio:
	python3 scripts/power_ratio.py --top-netlist $(TOP_BUILD)/final.v --lane-netlist $(LANE_BUILD)/final.v \
	    --top-parasitics $(FLAT_TOP_SIGNOFF)/parasitics --lane-parasitics $(FLAT_LANE_SIGNOFF)/parasitics \
	    --period-ns $(CORE_PERIOD) --bench $(POWER_BENCH) --threads $(THREADS) --out $(FLAT_BUILD)/power_ratio
