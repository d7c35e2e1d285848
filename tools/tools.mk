# ==============================================================================
# tools.mk    Tools and their options for the flow
# ==============================================================================

# Every run is pinned to eight threads, the machine being shared.
THREADS       := 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH         := gatesyn

# $(call synthesize,FOLDER,SDC,SOURCES,UNITS): netlist FOLDER/synth.v of a
# lane with UNITS state units. The tool only warns of a constraint that
# fails or matches nothing (SDC-002), so the log is searched and the step
# fails on one. A limit that synthesis does not read at all, such as a load
# limit on macro pins, is left to the layout.
SYNTH_SCRIPT  := tools/synth_lane.tcl
SYNTH_TOP_SCRIPT := tools/synth_top.tcl
sdc_faults = grep -n 'SDC-002' $(1) | grep -v 'is not read$$'

define synthesize
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(4) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@test -s $(1)/synth.log || { echo "stage stopped: synthesis left no log"; exit 1; }
	@if $(call sdc_faults,$(1)/synth.log); then echo "stage stopped: $(2) does not read cleanly in synthesis"; exit 1; fi
endef

# $(call synthesize_top,FOLDER,SDC,SOURCES): the top, with the lanes as black
# boxes, checked the same way
define synthesize_top
	$(SYNTH) $(SYNTH_TOP_SCRIPT) $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@test -s $(1)/synth.log || { echo "stage stopped: synthesis left no log"; exit 1; }
	@if $(call sdc_faults,$(1)/synth.log); then echo "stage stopped: $(2) does not read cleanly in synthesis"; exit 1; fi
endef

# $(call synthesize_unit,FOLDER,TOP,SOURCES): flat netlist FOLDER/synth.v of
# one unit, for the gate-level unit benches
UNIT_SYNTH_SCRIPT := tools/synth_unit.tcl

define synthesize_unit
	$(SYNTH) $(UNIT_SYNTH_SCRIPT) $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@test -s $(1)/synth.v || { echo "stage stopped: unit synthesis of $(2) left no netlist"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# laypnr runs the OpenROAD scripts of flow/. The viewer is OpenROAD itself,
# since laypnr draws no picture and OpenROAD reads only its DEF.
PNR           := laypnr -exit -no_init -no_splash -threads $(THREADS)
VIEWER        := openroad -exit -no_init -no_splash -threads $(THREADS)

# Options of the layout tool's own that the flow's scripts take from procs
# of this file, which common.tcl reads.
LAYOUT_HOOKS  := tools/layout_hooks.tcl

# $(call layout,LOG,SCRIPT): one stage, with its log
define layout
	$(PNR) -log $(1) $(2) > /dev/null 2>&1 || { grep -B2 -A12 'stage stopped\|Error' $(1) | tail -40; exit 1; }
endef
