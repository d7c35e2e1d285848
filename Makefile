# ==============================================================================
# Makefile    Lane and top builds
# ==============================================================================

# Each stage runs one script and leaves a checkpoint, a database and a DEF,
# under build/<level>/. A stage reruns when the content of its inputs
# changes: every stage has a stamp that holds the sum of its scripts, its
# section of the settings and its other inputs, and the stamp is rewritten
# only when that sum changes. The tools and their options are named in
# tools/tools.mk, and the top's targets come from flow/top/top.mk.

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: lane lane-synth lane-floorplan lane-scan lane-grid lane-global lane-gpl lane-stitch lane-place lane-cts lane-groute lane-antennas lane-route lane-fill lane-final lane-views lane-image ci-lane clean-lane FORCE

lane: lane-final lane-image

# ------------------------------------------------------------------------------
# Lane sources
# ------------------------------------------------------------------------------

LANE_BUILD    ?= build/fse_lane
export LANE_BUILD

# The lane's size is set by its state units, accepted from 2 to 8.
STATE_UNITS   ?= 4

# A speed grade sets the core period and its setup uncertainty, which the
# constraints read from the environment. Release 1.1 leaves them unset.
CORE_PERIOD_NS ?=
CORE_SETUP_UNCERTAINTY_NS ?=
ifneq ($(CORE_PERIOD_NS),)
export CORE_PERIOD_NS CORE_SETUP_UNCERTAINTY_NS
endif

# A speed grade may add settings of its own after the lane's, in
# LANE_GRADE_SETTINGS.
LANE_GRADE_SETTINGS ?=
export LANE_GRADE_SETTINGS

# A build with spares adds the spare stage after the floorplan, and the scan
# swap reads its database.
LANE_SPARES   ?=
export LANE_SPARES
SPARE_CELLS   := flow/spare/spare_cells.tcl
SPARE_SITES   := flow/spare/spare_sites.py

# The lane's sources are those of its design description.
LANE_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fse_lane.json"))["files"]))')
LANE_SDC      := constraints/fse_lane.func.sdc constraints/fse_lane.shift.sdc
LANE_FLOW     := flow/lane
LANE_COMMON   := $(LANE_FLOW)/common.tcl
LANE_SETTINGS := $(LANE_FLOW)/settings.tcl

# The lane's metal fill zones keep clear of the top's grid, whose numbers
# the fill stage reads from the top's settings.
TOP_GRID_SETTINGS := flow/top/settings.tcl

# The SRAMs' Liberty gives the read data's load limit in farads (6.4e-14)
# where the library's unit is the picofarad, so every read data pin reads a
# limit of zero. The flow reads run-time copies with 64 fF, the top of the
# tables, and the constraints hold the pins to it.
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_SRAMS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LANE_SRAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
LANE_SRAM_LIBS := $(foreach master,$(LANE_SRAMS),$(foreach corner,$(LANE_SRAM_CORNERS),$(LANE_BUILD)/kit/lib/$(master)_$(corner).lib))

$(LANE_BUILD)/kit/lib/%.lib: $(PLATFORM)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	@grep -q 'max_capacitance : 0.064' $@ || { echo "$@: no read data limit to mend"; rm $@; exit 1; }

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call settings_section,TITLES): the lines of the ruled sections of the
# settings whose titles match, such as 'Clock tree|Global route'
settings_section = awk -v name='$(1)' '/^\# -+$$/ { rule = !rule; next } rule { title = $$0; next } title ~ "^\# (" name ")$$"' $(LANE_SETTINGS) $(LANE_GRADE_SETTINGS)

# $(call stamp,FILES,SECTIONS[,TEXT]): rewrite $@ only when the sum changes.
# Each make writes its sum to a file of its own, since parallel steps of CI
# can look at the same stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha1sum $(1); $(call settings_section,$(2)); echo '$(3)'; } | sha1sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(LANE_BUILD)/stamps/synth: FORCE
	$(call stamp,$(LANE_RTL) $(SYNTH_SCRIPT) $(LANE_SDC),none,$(STATE_UNITS) $(CORE_PERIOD_NS) $(CORE_SETUP_UNCERTAINTY_NS))
$(LANE_BUILD)/stamps/floorplan: FORCE
	$(call stamp,$(LANE_FLOW)/1_floorplan.tcl $(LANE_COMMON) $(LANE_SDC),Floorplan)
$(LANE_BUILD)/stamps/spares: FORCE
	$(call stamp,$(LANE_FLOW)/spares.tcl $(SPARE_CELLS) $(SPARE_SITES) $(LANE_COMMON),Floorplan|Spares)
$(LANE_BUILD)/stamps/scan: FORCE
	$(call stamp,$(LANE_FLOW)/2_scan_swap.tcl $(LANE_COMMON),Scan,$(LANE_SPARES))
$(LANE_BUILD)/stamps/grid: FORCE
	$(call stamp,$(LANE_FLOW)/3_power_grid.tcl $(LANE_COMMON),Power grid)
$(LANE_BUILD)/stamps/global: FORCE
	$(call stamp,$(LANE_FLOW)/4_global_place.tcl $(LANE_COMMON),Global placement)
$(LANE_BUILD)/stamps/stitch: FORCE
	$(call stamp,$(LANE_FLOW)/5_scan_stitch.tcl $(LANE_COMMON) $(SPARE_CELLS),Scan)
$(LANE_BUILD)/stamps/place: FORCE
	$(call stamp,$(LANE_FLOW)/6_place.tcl $(LANE_COMMON),Placement)
$(LANE_BUILD)/stamps/cts: FORCE
	$(call stamp,$(LANE_FLOW)/7_clock_tree.tcl $(LANE_COMMON) $(SPARE_CELLS) $(LAYOUT_HOOKS) constraints/fse_lane.func.sdc,Clock tree)
$(LANE_BUILD)/stamps/route: FORCE
	$(call stamp,$(LANE_FLOW)/8_global_route.tcl $(LANE_COMMON) constraints/fse_lane.func.sdc,Clock tree|Global route)
$(LANE_BUILD)/stamps/antennas: FORCE
	$(call stamp,$(LANE_FLOW)/9_antennas.tcl $(LANE_COMMON) constraints/fse_lane.func.sdc,Clock tree|Global route|Antennas)
$(LANE_BUILD)/stamps/detail: FORCE
	$(call stamp,$(LANE_FLOW)/10_detail_route.tcl $(LANE_COMMON) constraints/fse_lane.func.sdc,Global route|Antennas|Detailed route)
$(LANE_BUILD)/stamps/fill: FORCE
	$(call stamp,$(LANE_FLOW)/11_fill.tcl $(LANE_COMMON) $(TOP_GRID_SETTINGS),Fill)
$(LANE_BUILD)/stamps/final: FORCE
	$(call stamp,$(LANE_FLOW)/12_final.tcl $(LANE_COMMON) constraints/fse_lane.func.sdc,none)
$(LANE_BUILD)/stamps/gds: FORCE
	$(call stamp,$(LANE_FLOW)/merge_gds.py,none)
$(LANE_BUILD)/stamps/metal_fill: FORCE
	$(call stamp,$(METAL_FILL),none)
$(LANE_BUILD)/stamps/views: FORCE
	$(call stamp,$(LANE_FLOW)/abstract.tcl $(LANE_FLOW)/timing_view.tcl $(LANE_FLOW)/extract.tcl $(LANE_COMMON),none,$(LANE_VIEW_STAGE))
$(LANE_BUILD)/stamps/image: FORCE
	$(call stamp,$(LANE_FLOW)/image.tcl,none)

# ------------------------------------------------------------------------------
# Lane stages
# ------------------------------------------------------------------------------

# The netlist is replaced only when its text changes, since the same inputs
# give the same netlist and the layout need not follow a rerun.
$(LANE_BUILD)/synth.v: $(LANE_BUILD)/stamps/synth
	@mkdir -p $(LANE_BUILD)/synth_new $(LANE_BUILD)/logs
	$(call synthesize,$(LANE_BUILD)/synth_new,constraints/fse_lane.func.sdc,$(LANE_RTL),$(STATE_UNITS))
	@if cmp -s $(LANE_BUILD)/synth_new/synth.v $@; then touch $@; else cp $(LANE_BUILD)/synth_new/synth.v $@; fi
	@cp $(LANE_BUILD)/synth_new/synth_*.rpt $(LANE_BUILD)/synth_new/synth.log $(LANE_BUILD)/logs/

$(LANE_BUILD)/1_floorplan.odb: $(LANE_BUILD)/synth.v $(LANE_BUILD)/stamps/floorplan $(LANE_SRAM_LIBS)
	$(call layout,$(LANE_BUILD)/logs/1_floorplan.log,$(LANE_FLOW)/1_floorplan.tcl)

$(LANE_BUILD)/1_spares.odb: $(LANE_BUILD)/1_floorplan.odb $(LANE_BUILD)/stamps/spares
	$(call layout,$(LANE_BUILD)/logs/1_spares.log,$(LANE_FLOW)/spares.tcl)

$(LANE_BUILD)/2_scan_swap.odb: $(if $(LANE_SPARES),$(LANE_BUILD)/1_spares.odb,$(LANE_BUILD)/1_floorplan.odb) $(LANE_BUILD)/stamps/scan
	$(call layout,$(LANE_BUILD)/logs/2_scan_swap.log,$(LANE_FLOW)/2_scan_swap.tcl)

$(LANE_BUILD)/3_power_grid.odb: $(LANE_BUILD)/2_scan_swap.odb $(LANE_BUILD)/stamps/grid
	$(call layout,$(LANE_BUILD)/logs/3_power_grid.log,$(LANE_FLOW)/3_power_grid.tcl)

$(LANE_BUILD)/4_global_place.odb: $(LANE_BUILD)/3_power_grid.odb $(LANE_BUILD)/stamps/global
	$(call layout,$(LANE_BUILD)/logs/4_global_place.log,$(LANE_FLOW)/4_global_place.tcl)

$(LANE_BUILD)/5_scan_stitch.odb: $(LANE_BUILD)/4_global_place.odb $(LANE_BUILD)/stamps/stitch
	$(call layout,$(LANE_BUILD)/logs/5_scan_stitch.log,$(LANE_FLOW)/5_scan_stitch.tcl)

$(LANE_BUILD)/6_place.odb: $(LANE_BUILD)/5_scan_stitch.odb $(LANE_BUILD)/stamps/place
	$(call layout,$(LANE_BUILD)/logs/6_place.log,$(LANE_FLOW)/6_place.tcl)

# ------------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------------

# The top reads the lane as an abstract and one timing view a corner, each
# corner written in a session of its own. They come from the routed lane,
# or from an earlier stage given as LANE_VIEW_STAGE (6_place, say).
LANE_VIEW_STAGE ?= final
LANE_VIEWS    := $(LANE_BUILD)/views
LANE_CORNERS  := slow typ fast
export LANE_VIEW_STAGE

# The views' constraints leave out the input drivers, since the clock
# port's driver would be counted into every arc.
$(LANE_VIEWS)/fse_lane.views.sdc: constraints/fse_lane.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@grep -q '^ *set_driving_cell' $< || { echo "$@: no driver line to leave out"; rm $@; exit 1; }

$(LANE_VIEWS)/fse_lane.lef: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb $(LANE_BUILD)/stamps/views
	$(call layout,$(LANE_BUILD)/logs/views_abstract.log,$(LANE_FLOW)/abstract.tcl)

# The routed lane's parasitics for its views are extracted in OpenROAD, as
# sign-off extracts them, from the final DEF.
EXTRACTOR     := openroad -exit -no_init -no_splash -threads 1

$(LANE_VIEWS)/extracted.spef: $(LANE_BUILD)/final.odb $(LANE_FLOW)/extract.tcl
	@mkdir -p $(@D)
	$(EXTRACTOR) -log $(LANE_BUILD)/logs/views_extract.log $(LANE_FLOW)/extract.tcl > /dev/null 2>&1 || { tail -20 $(LANE_BUILD)/logs/views_extract.log; rm -f $@; exit 1; }
	@grep -q '^parasitics: ' $(LANE_BUILD)/logs/views_extract.log || { echo "$@: the extraction did not finish"; rm -f $@; exit 1; }

$(LANE_VIEWS)/fse_lane_%.lib: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb $(LANE_VIEWS)/fse_lane.views.sdc $(LANE_BUILD)/stamps/views $(LANE_SRAM_LIBS) $(if $(filter final,$(LANE_VIEW_STAGE)),$(LANE_VIEWS)/extracted.spef)
	LANE_VIEW_CORNER=$* $(call layout,$(LANE_BUILD)/logs/views_$*.log,$(LANE_FLOW)/timing_view.tcl)

lane-views: $(LANE_VIEWS)/fse_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/fse_lane_$(corner).lib)

$(LANE_BUILD)/7_clock_tree.odb: $(LANE_BUILD)/6_place.odb $(LANE_BUILD)/stamps/cts
	$(call layout,$(LANE_BUILD)/logs/7_clock_tree.log,$(LANE_FLOW)/7_clock_tree.tcl)

$(LANE_BUILD)/8_global_route.odb: $(LANE_BUILD)/7_clock_tree.odb $(LANE_BUILD)/stamps/route
	$(call layout,$(LANE_BUILD)/logs/8_global_route.log,$(LANE_FLOW)/8_global_route.tcl)

$(LANE_BUILD)/9_antennas.odb: $(LANE_BUILD)/8_global_route.odb $(LANE_BUILD)/stamps/antennas
	$(call layout,$(LANE_BUILD)/logs/9_antennas.log,$(LANE_FLOW)/9_antennas.tcl)

$(LANE_BUILD)/10_detail_route.odb: $(LANE_BUILD)/9_antennas.odb $(LANE_BUILD)/stamps/detail
	$(call layout,$(LANE_BUILD)/logs/10_detail_route.log,$(LANE_FLOW)/10_detail_route.tcl)

$(LANE_BUILD)/11_fill.odb: $(LANE_BUILD)/10_detail_route.odb $(LANE_BUILD)/stamps/fill
	$(call layout,$(LANE_BUILD)/logs/11_fill.log,$(LANE_FLOW)/11_fill.tcl)

$(LANE_BUILD)/final.odb: $(LANE_BUILD)/11_fill.odb $(LANE_BUILD)/stamps/final
	$(call layout,$(LANE_BUILD)/logs/12_final.log,$(LANE_FLOW)/12_final.tcl)

# The GDS merges the routed DEF with the cells' and SRAMs' layouts in
# KLayout: $(call merge_gds,LOG,DEF,LEFS,LAYOUTS,MAP,GDS)
KLAYOUT       ?= klayout
define merge_gds
	$(KLAYOUT) -zz -r $(LANE_FLOW)/merge_gds.py -rd design=$(2) -rd lefs="$(3)" -rd layouts="$(4)" -rd map=$(5) -rd out=$(6) > $(1) 2>&1 || { tail -20 $(1); rm -f $(6); exit 1; }
endef

LANE_LEFS     := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach master,$(LANE_SRAMS),$(PLATFORM)/lef/$(master).lef)
LANE_LAYOUTS  := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach master,$(LANE_SRAMS),$(PLATFORM)/gds/$(master).gds)

$(LANE_BUILD)/merged.gds: $(LANE_BUILD)/final.odb $(LANE_BUILD)/stamps/gds
	$(call merge_gds,$(LANE_BUILD)/logs/gds.log,$(LANE_BUILD)/final.def,$(LANE_LEFS),$(LANE_LAYOUTS),$(PLATFORM)/sg13g2.map,$@)

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------

# Fill is drawn into the merged GDS alone, which keeps the name final.gds
# that sign-off and the top read; the database has no fill shapes. The fill
# stage's plan holds the hole and the TopMetal1 and TopMetal2 zones that the
# abstract blocks: $(call metal_fill,LOG,GDS,PLAN,OUT)
METAL_FILL    := flow/fill/metal_fill.py
FILL_PYTHON   ?= python3
define metal_fill
	$(FILL_PYTHON) $(METAL_FILL) --source $(2) --plan $(3) --out $(4) --threads $(THREADS) > $(1) 2>&1 || { tail -20 $(1); rm -f $(4); exit 1; }
endef

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/merged.gds $(LANE_BUILD)/stamps/metal_fill
	$(call metal_fill,$(LANE_BUILD)/logs/metal_fill.log,$<,$(LANE_BUILD)/fill_plan.json,$@)

# The picture is committed, so it is written only on request.
doc/images/fse_lane_place.png: $(LANE_BUILD)/6_place.odb $(LANE_BUILD)/stamps/image
	QT_QPA_PLATFORM=offscreen $(VIEWER) -log $(LANE_BUILD)/logs/image.log $(LANE_FLOW)/image.tcl > /dev/null 2>&1

lane-synth:     $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/1_floorplan.odb
lane-spares:    $(LANE_BUILD)/1_spares.odb
lane-scan:      $(LANE_BUILD)/2_scan_swap.odb
lane-grid:      $(LANE_BUILD)/3_power_grid.odb
lane-global:    $(LANE_BUILD)/4_global_place.odb
lane-gpl:       lane-global
lane-stitch:    $(LANE_BUILD)/5_scan_stitch.odb
lane-place:     $(LANE_BUILD)/6_place.odb
lane-cts:       $(LANE_BUILD)/7_clock_tree.odb
lane-groute:    $(LANE_BUILD)/8_global_route.odb
lane-antennas:  $(LANE_BUILD)/9_antennas.odb
lane-route:     $(LANE_BUILD)/10_detail_route.odb
lane-fill:      $(LANE_BUILD)/11_fill.odb
lane-final:     $(LANE_BUILD)/final.gds lane-views
lane-image:     doc/images/fse_lane_place.png

# CI takes the lane through global placement, whose checks stop it on an
# unconstrained endpoint, an unread constraint, an illegal macro or an
# unconnected supply.
ci-lane: lane-global

clean-lane:
	rm -rf $(LANE_BUILD)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

-include flow/top/top.mk

-include eco.mk

-include grade.mk

-include spare.mk

-include eco2.mk

-include eco3.mk

-include eco4.mk

-include masks.mk

-include ci.mk

-include flat.mk

-include checks.mk

-include signoff.mk
