# ==============================================================================
# flat.mk    Flat checks across the lane and the top
# ==============================================================================

# The checks judge the layouts and sign-off reports that exist and build
# nothing, so they name no stage as a prerequisite. Sign-off writes its
# parasitics and reports under build/signoff/NAME unless told otherwise.
FLAT_BUILD        ?= build/flatchecks
FLAT_TOP_SIGNOFF  ?= build/signoff/fse_top
FLAT_LANE_SIGNOFF ?= build/signoff/fse_lane

.PHONY: flat-checks flat-timing boundary-timing ir-budget power-ratio

# make -k flat-checks runs every check whatever the others give.
flat-checks: flat-timing boundary-timing ir-budget power-ratio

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
# flat with sign-off's parasitics of both levels. A third session times them
# flat with the lane's own extraction, which its views were written with, to
# part the extraction from the view.
boundary-timing:
	python3 scripts/boundary_timing.py --top-netlist $(TOP_BUILD)/final.v --lane-netlist $(LANE_BUILD)/final.v \
	    --lane-database $(LANE_BUILD)/final.odb --lane-views $(LANE_VIEWS) --lane-logs $(LANE_BUILD)/logs \
	    --top-parasitics $(FLAT_TOP_SIGNOFF)/parasitics --lane-parasitics $(FLAT_LANE_SIGNOFF)/parasitics \
	    --view-parasitics $(LANE_BUILD)/final.spef --threads $(THREADS) --out $(FLAT_BUILD)/boundary_timing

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
	    --threads $(THREADS) --out $(FLAT_BUILD)/power_ratio
