# ==============================================================================
# top.mk    Top-level builds, included by the Makefile
# ==============================================================================

# Each stage runs one script of flow/top and leaves a database and a DEF
# under build/fse_top/. A stage reruns when the sum of its inputs changes:
# its script, the sections of flow/top/settings.tcl that it reads, and the
# constraints, netlist or lane views it takes.

.PHONY: power-sources top top-synth top-floorplan top-scan top-grid top-global top-stitch top-place top-cts top-groute top-droute top-filler top-fill-zones top-final top-congestion top-image ci-top clean-top

top: top-final top-congestion

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

TOP_BUILD     ?= build/fse_top
LANE_VIEWS    ?= build/fse_lane/views
TOP_FLOW      := flow/top
TOP_SETTINGS  := $(TOP_FLOW)/settings.tcl
TOP_SDC       := constraints/fse_top.func.sdc constraints/fse_top.shift.sdc
TOP_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_LANE      := $(LANE_VIEWS)/fse_lane.lef $(LANE_VIEWS)/fse_lane_slow.lib $(LANE_VIEWS)/fse_lane_fast.lib
export TOP_BUILD_DIR = $(TOP_BUILD)
export LANE_VIEWS

# A build with spares adds the spare stage after the floorplan, and the scan
# swap reads its database.
TOP_SPARES    ?=
export TOP_SPARES

# A speed grade places its pins as a released top's DEF has them.
TOP_PINS_FROM ?=
export TOP_PINS_FROM

# The road profile SRAM's Liberty has the read data load limit of the lane's
# SRAMs, in farads, and gets the same run-time mend.
TOP_SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(TOP_BUILD)/kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(corner).lib)

$(TOP_BUILD)/kit/lib/%.lib: $(PLATFORM)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	@grep -q 'max_capacitance : 0.064' $@ || { echo "$@: no read data limit to mend"; rm $@; exit 1; }

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call top_section,TITLE): the lines of one ruled section of the settings
top_section = awk -v name='$(1)' '/^\# -+ / { section = substr($$0, index($$0, "- ") + 2); next } section == name' $(TOP_SETTINGS)

# $(call top_stamp,FILES,SECTIONS): rewrite $@ only when the sum changes
define top_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); $(foreach section,design kit procedures $(2),$(call top_section,$(section));) } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_BUILD)/stamps/synth: FORCE
	$(call top_stamp,$(TOP_RTL) $(SYNTH_TOP_SCRIPT) $(TOP_SDC) $(wildcard $(TOP_LANE)),)
$(TOP_BUILD)/stamps/floorplan: FORCE
	$(call top_stamp,$(TOP_FLOW)/floorplan.tcl $(TOP_SDC) $(TOP_LANE) $(TOP_PINS_FROM),floorplan routing placement)
$(TOP_BUILD)/stamps/spares: FORCE
	$(call top_stamp,$(TOP_FLOW)/spares.tcl $(SPARE_CELLS) $(SPARE_SITES),floorplan spares)
$(TOP_BUILD)/stamps/scan: FORCE
	$(call top_stamp,$(TOP_FLOW)/scan_swap.tcl,)
$(TOP_BUILD)/stamps/grid: FORCE
	$(call top_stamp,$(TOP_FLOW)/power_grid.tcl,grid)
$(TOP_BUILD)/stamps/global: FORCE
	$(call top_stamp,$(TOP_FLOW)/global_place.tcl,floorplan routing placement)
$(TOP_BUILD)/stamps/stitch: FORCE
	$(call top_stamp,$(TOP_FLOW)/scan_stitch.tcl $(SPARE_CELLS),)
$(TOP_BUILD)/stamps/place: FORCE
	$(call top_stamp,$(TOP_FLOW)/place.tcl,routing placement)
$(TOP_BUILD)/stamps/cts: FORCE
	$(call top_stamp,$(TOP_FLOW)/clock_tree.tcl $(SPARE_CELLS) $(TOP_SDC) $(TOP_LANE),routing placement clock tree)
$(TOP_BUILD)/stamps/groute: FORCE
	$(call top_stamp,$(TOP_FLOW)/global_route.tcl $(TOP_SDC) $(TOP_LANE),routing clock tree global route)
$(TOP_BUILD)/stamps/droute: FORCE
	$(call top_stamp,$(TOP_FLOW)/detail_route.tcl,routing global route detailed route)
$(TOP_BUILD)/stamps/filler: FORCE
	$(call top_stamp,$(TOP_FLOW)/filler.tcl,detailed route)
$(TOP_BUILD)/stamps/final: FORCE
	$(call top_stamp,$(TOP_FLOW)/final.tcl $(TOP_SDC),)
$(TOP_BUILD)/stamps/gds: FORCE
	$(call top_stamp,$(LANE_FLOW)/merge_gds.py,)
$(TOP_BUILD)/stamps/fill_zones: FORCE
	$(call top_stamp,$(TOP_FLOW)/fill_zones.tcl,)
$(TOP_BUILD)/stamps/metal_fill: FORCE
	$(call top_stamp,$(METAL_FILL),)
$(TOP_BUILD)/stamps/congestion: FORCE
	$(call top_stamp,$(TOP_FLOW)/congestion.tcl,routing)
$(TOP_BUILD)/stamps/image: FORCE
	$(call top_stamp,$(TOP_FLOW)/picture.tcl,)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The lanes stay black boxes here. The lane flow builds their netlist.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/synth_new $(TOP_BUILD)/logs
	$(call synthesize_top,$(TOP_BUILD)/synth_new,constraints/fse_top.func.sdc,$(TOP_RTL))
	@if cmp -s $(TOP_BUILD)/synth_new/synth.v $@; then touch $@; else cp $(TOP_BUILD)/synth_new/synth.v $@; fi
	@cp $(TOP_BUILD)/synth_new/synth_*.rpt $(TOP_BUILD)/synth_new/synth.log $(TOP_BUILD)/logs/

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_LANE) $(TOP_SRAM_LIBS) $(TOP_PINS_FROM) $(TOP_BUILD)/stamps/floorplan | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/1_floorplan.log,$(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/1_spares.odb: $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/stamps/spares | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/1_spares.log,$(TOP_FLOW)/spares.tcl)

$(TOP_BUILD)/2_scan_swap.odb: $(if $(TOP_SPARES),$(TOP_BUILD)/1_spares.odb,$(TOP_BUILD)/1_floorplan.odb) $(TOP_BUILD)/stamps/scan | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/2_scan_swap.log,$(TOP_FLOW)/scan_swap.tcl)

$(TOP_BUILD)/3_power_grid.odb: $(TOP_BUILD)/2_scan_swap.odb $(TOP_BUILD)/stamps/grid | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/3_power_grid.log,$(TOP_FLOW)/power_grid.tcl)

$(TOP_BUILD)/4_global_place.odb: $(TOP_BUILD)/3_power_grid.odb $(TOP_BUILD)/stamps/global | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/4_global_place.log,$(TOP_FLOW)/global_place.tcl)

$(TOP_BUILD)/5_scan_stitch.odb: $(TOP_BUILD)/4_global_place.odb $(TOP_BUILD)/stamps/stitch | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/5_scan_stitch.log,$(TOP_FLOW)/scan_stitch.tcl)

$(TOP_BUILD)/6_place.odb: $(TOP_BUILD)/5_scan_stitch.odb $(TOP_BUILD)/stamps/place | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/6_place.log,$(TOP_FLOW)/place.tcl)

$(TOP_BUILD)/7_clock_tree.odb: $(TOP_BUILD)/6_place.odb $(TOP_BUILD)/stamps/cts | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/7_clock_tree.log,$(TOP_FLOW)/clock_tree.tcl)

$(TOP_BUILD)/8_global_route.odb: $(TOP_BUILD)/7_clock_tree.odb $(TOP_BUILD)/stamps/groute | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/8_global_route.log,$(TOP_FLOW)/global_route.tcl)

$(TOP_BUILD)/9_detail_route.odb: $(TOP_BUILD)/8_global_route.odb $(TOP_BUILD)/stamps/droute | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/9_detail_route.log,$(TOP_FLOW)/detail_route.tcl)

$(TOP_BUILD)/10_filler.odb: $(TOP_BUILD)/9_detail_route.odb $(TOP_BUILD)/stamps/filler | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/10_filler.log,$(TOP_FLOW)/filler.tcl)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/10_filler.odb $(TOP_BUILD)/stamps/final | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/final.log,$(TOP_FLOW)/final.tcl)

# The GDS merges the routed DEF with the layouts of the cells, the SRAMs and
# the routed lane. KLayout finds the files from the DEF's folder, so their
# paths are absolute.
TOP_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_GDS      ?= $(LANE_BUILD)/final.gds
TOP_LEFS      := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_KIT)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                 $(LANE_VIEWS)/fse_lane.lef
TOP_LAYOUTS   := $(PLATFORM)/gds/sg13g2_stdcell.gds \
                 $(PLATFORM)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(TOP_KIT)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                 $(LANE_GDS)

$(TOP_BUILD)/merged.gds: $(TOP_BUILD)/final.odb $(LANE_GDS) $(TOP_BUILD)/stamps/gds
	$(call merge_gds,$(TOP_BUILD)/logs/gds.log,$(TOP_BUILD)/final.def,$(abspath $(TOP_LEFS)),$(abspath $(TOP_LAYOUTS)),$(PLATFORM)/sg13g2.map,$@)

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------

# The fill stage stops when a top wire on TopMetal1 or TopMetal2 comes within
# a routing space of a lane's fill zone, and writes the plan of the top's own
# fill: every layer outside the lanes, nothing below TopMetal2 in the
# keep-out. The lanes enter the merge with their own fill, as final.gds.
$(TOP_BUILD)/fill_plan.json: $(TOP_BUILD)/final.odb $(TOP_BUILD)/stamps/fill_zones | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/fill_zones.log,$(TOP_FLOW)/fill_zones.tcl)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/merged.gds $(TOP_BUILD)/fill_plan.json $(TOP_BUILD)/stamps/metal_fill
	$(call metal_fill,$(TOP_BUILD)/logs/metal_fill.log,$<,$(TOP_BUILD)/fill_plan.json,$@)

$(TOP_BUILD)/reports/congestion.rpt: $(TOP_BUILD)/8_global_route.odb $(TOP_BUILD)/stamps/congestion | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/congestion.log,$(TOP_FLOW)/congestion.tcl)

# The picture is committed, so it is written only on request.
doc/images/fse_top_place.png: $(TOP_BUILD)/6_place.odb $(TOP_BUILD)/stamps/image | $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen $(VIEWER) -log $(TOP_BUILD)/logs/image.log $(TOP_FLOW)/picture.tcl > /dev/null 2>&1

$(TOP_BUILD)/logs:
	@mkdir -p $@

top-synth:      $(TOP_BUILD)/synth.v
top-floorplan:  $(TOP_BUILD)/1_floorplan.odb
top-spares:     $(TOP_BUILD)/1_spares.odb
top-scan:       $(TOP_BUILD)/2_scan_swap.odb
top-grid:       $(TOP_BUILD)/3_power_grid.odb
top-global:     $(TOP_BUILD)/4_global_place.odb
top-stitch:     $(TOP_BUILD)/5_scan_stitch.odb
top-place:      $(TOP_BUILD)/6_place.odb
top-cts:        $(TOP_BUILD)/7_clock_tree.odb
top-groute:     $(TOP_BUILD)/8_global_route.odb
top-droute:     $(TOP_BUILD)/9_detail_route.odb
top-filler:     $(TOP_BUILD)/10_filler.odb
top-fill-zones: $(TOP_BUILD)/fill_plan.json
top-final:      $(TOP_BUILD)/final.gds
top-congestion: $(TOP_BUILD)/reports/congestion.rpt
top-image:      doc/images/fse_top_place.png

# CI takes the top through global placement, whose checks stop it on an
# unconstrained endpoint, an unread constraint, an illegal macro or an
# unconnected supply.
ci-top: top-global

clean-top:
	rm -rf $(TOP_BUILD)

# The grid stage writes both levels' supply feed points; the sign-off
# configurations read the committed copies.
power-sources: $(TOP_BUILD)/3_power_grid.odb
	cp $(TOP_BUILD)/fse_top.sources.toml signoff/fse_top.sources.toml
	cp $(TOP_BUILD)/fse_lane.sources.toml signoff/fse_lane.sources.toml

# ------------------------------------------------------------------------------
# Views for chip integration
# ------------------------------------------------------------------------------

# The chip reads the top as an abstract and one timing view a corner, all
# written from the routed top, each corner in a session of its own.
.PHONY: top-views

TOP_VIEWS     := $(TOP_BUILD)/views
TOP_CORNERS   := slow typ fast
TOP_TYP_SRAM  := $(TOP_BUILD)/kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

$(TOP_BUILD)/stamps/views: FORCE
	$(call top_stamp,$(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/timing_view.tcl $(TOP_FLOW)/extract.tcl,)

# The views' constraints leave out the input drivers, since the clock
# ports' driver would be counted into every arc.
$(TOP_VIEWS)/fse_top.views.sdc: constraints/fse_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@grep -q '^ *set_driving_cell' $< || { echo "$@: no driver line to leave out"; rm $@; exit 1; }

$(TOP_VIEWS)/fse_top.lef: $(TOP_BUILD)/final.odb $(TOP_BUILD)/stamps/views | $(TOP_BUILD)/logs
	$(call layout,$(TOP_BUILD)/logs/views_abstract.log,$(TOP_FLOW)/abstract.tcl)

# The routed top's parasitics are extracted in OpenROAD, as sign-off
# extracts them, from the final DEF.
$(TOP_VIEWS)/extracted.spef: $(TOP_BUILD)/final.odb $(TOP_FLOW)/extract.tcl | $(TOP_BUILD)/logs
	@mkdir -p $(@D)
	$(EXTRACTOR) -log $(TOP_BUILD)/logs/views_extract.log $(TOP_FLOW)/extract.tcl > /dev/null 2>&1 || { tail -20 $(TOP_BUILD)/logs/views_extract.log; rm -f $@; exit 1; }
	@grep -q '^parasitics: ' $(TOP_BUILD)/logs/views_extract.log || { echo "$@: the extraction did not finish"; rm -f $@; exit 1; }

$(TOP_VIEWS)/fse_top_%.lib: $(TOP_BUILD)/final.odb $(TOP_VIEWS)/fse_top.views.sdc $(TOP_BUILD)/stamps/views \
                            $(TOP_VIEWS)/extracted.spef $(LANE_VIEWS)/fse_lane_%.lib $(TOP_SRAM_LIBS) $(TOP_TYP_SRAM) | $(TOP_BUILD)/logs
	TOP_VIEW_CORNER=$* $(call layout,$(TOP_BUILD)/logs/views_$*.log,$(TOP_FLOW)/timing_view.tcl)

top-views: $(TOP_VIEWS)/fse_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/fse_top_$(corner).lib)
