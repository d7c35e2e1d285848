# ==============================================================================
# eco.mk    ECO 1 on the released top, included by the Makefile
# ==============================================================================

# The ECO leaves rtl/, tb/, flow/ and constraints/ as they are, so that
# make still rebuilds the released top. Its RTL and bench changes are
# patches in eco/, applied to a copy under build/eco/src.

.PHONY: eco-src eco-synth

ECO_BUILD     ?= build/eco
ECO_SRC       := $(ECO_BUILD)/src
# ECO 1's own patches, named, so that a later ECO's patches in folders of
# their own never reach releases 1.1 to 1.3
ECO_PATCHES   := eco/rtl.patch eco/tb.patch eco/unit.patch

# bench runs that only the patched sources pass
ECO_BENCH_TESTS := $(strip $(shell cat eco/bench_tests 2>/dev/null))

eco-src: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/stamps/src: FORCE
	$(call stamp,$(wildcard rtl/* tb/*.sv tb/models/*) $(ECO_PATCHES) design.json scripts/eco_design.py,none,$(ECO_BENCH_TESTS))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@ $(ECO_BENCH_TESTS)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

ECO_RTL       := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/design.json $(TOP_LANE)
	@mkdir -p $(ECO_BUILD)/synth_new $(ECO_BUILD)/logs
	$(call synthesize_top,$(ECO_BUILD)/synth_new,constraints/fse_top.func.sdc,$(ECO_RTL))
	@if cmp -s $(ECO_BUILD)/synth_new/synth.v $@; then touch $@; else cp $(ECO_BUILD)/synth_new/synth.v $@; fi
	@cp $(ECO_BUILD)/synth_new/synth_*.rpt $(ECO_BUILD)/synth_new/synth.log $(ECO_BUILD)/logs/

# ------------------------------------------------------------------------------
# ECO on the released database
# ------------------------------------------------------------------------------

# The ECO starts from the released top's final database and the extraction
# that came with it, and ends where the top flow's detailed route ends, so
# that the top's own stages add fill cells, write the final database, the
# GDS with metal fill, and the views.
ECO_FLOW      := flow/eco
ECO_START     := $(TOP_BUILD)/final.odb
ECO_TOOLS     := $(ECO_FLOW)/settings.tcl $(TOP_SETTINGS)
ECO_LIBERTY   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_LEFS      := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                 $(TOP_KIT)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(LANE_VIEWS)/fse_lane.lef
ECO_ENV       := TOP_BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START)

.PHONY: eco eco-edits eco-netlist eco-place eco-repair eco-route eco-final eco-views

$(ECO_BUILD)/kit/lib/%.lib: $(TOP_BUILD)/kit/lib/%.lib
	@mkdir -p $(@D)
	cp $< $@

ECO_SRAM_LIBS := $(patsubst $(TOP_BUILD)/%,$(ECO_BUILD)/%,$(TOP_SRAM_LIBS) $(TOP_TYP_SRAM))

$(ECO_BUILD)/stamps/edits: FORCE
	$(call top_stamp,scripts/eco_cones.py $(ECO_LIBERTY) $(ECO_LEFS),)
$(ECO_BUILD)/stamps/netlist: FORCE
	$(call top_stamp,$(ECO_FLOW)/netlist.tcl $(ECO_TOOLS),)
$(ECO_BUILD)/stamps/place: FORCE
	$(call top_stamp,$(ECO_FLOW)/place.tcl $(ECO_TOOLS),)
$(ECO_BUILD)/stamps/repair: FORCE
	$(call top_stamp,$(ECO_FLOW)/repair.tcl $(ECO_TOOLS) $(TOP_SDC),routing global route)
$(ECO_BUILD)/stamps/route: FORCE
	$(call top_stamp,$(ECO_FLOW)/route.tcl $(ECO_TOOLS),routing global route detailed route)
$(ECO_BUILD)/stamps/filler: FORCE
	$(call top_stamp,$(TOP_FLOW)/filler.tcl,detailed route)
$(ECO_BUILD)/stamps/final: FORCE
	$(call top_stamp,$(TOP_FLOW)/final.tcl $(TOP_SDC),)
$(ECO_BUILD)/stamps/gds: FORCE
	$(call top_stamp,$(LANE_FLOW)/merge_gds.py,)
$(ECO_BUILD)/stamps/fill_zones: FORCE
	$(call top_stamp,$(TOP_FLOW)/fill_zones.tcl,)
$(ECO_BUILD)/stamps/metal_fill: FORCE
	$(call top_stamp,$(METAL_FILL),)
$(ECO_BUILD)/stamps/views: FORCE
	$(call top_stamp,$(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/timing_view.tcl $(TOP_FLOW)/extract.tcl,)

# The edits compare the released database's netlist with the patched RTL's
# synthesis, cone by cone.
$(ECO_BUILD)/edits.tsv: $(ECO_BUILD)/synth.v $(TOP_BUILD)/final.v $(ECO_BUILD)/stamps/edits
	python3 scripts/eco_cones.py $(TOP_BUILD)/final.v $(ECO_BUILD)/synth.v $@ --liberty $(ECO_LIBERTY) \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) > $(ECO_BUILD)/logs/edits.log || { tail -5 $(ECO_BUILD)/logs/edits.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_BUILD)/logs/edits.log

$(ECO_BUILD)/eco_1_netlist.odb: $(ECO_START) $(ECO_BUILD)/edits.tsv $(ECO_SRAM_LIBS) $(ECO_BUILD)/stamps/netlist
	$(ECO_ENV) $(call layout,$(ECO_BUILD)/logs/eco_1_netlist.log,$(ECO_FLOW)/netlist.tcl)

$(ECO_BUILD)/eco_2_place.odb: $(ECO_BUILD)/eco_1_netlist.odb $(ECO_BUILD)/stamps/place
	$(ECO_ENV) $(call layout,$(ECO_BUILD)/logs/eco_2_place.log,$(ECO_FLOW)/place.tcl)

$(ECO_BUILD)/eco_3_repair.odb: $(ECO_BUILD)/eco_2_place.odb $(ECO_BUILD)/stamps/repair
	$(ECO_ENV) $(call layout,$(ECO_BUILD)/logs/eco_3_repair.log,$(ECO_FLOW)/repair.tcl)

$(ECO_BUILD)/9_detail_route.odb: $(ECO_BUILD)/eco_3_repair.odb $(ECO_BUILD)/stamps/route
	$(ECO_ENV) $(call layout,$(ECO_BUILD)/logs/eco_4_route.log,$(ECO_FLOW)/route.tcl)

# the top flow's own stages, in the ECO's folder
$(ECO_BUILD)/10_filler.odb: $(ECO_BUILD)/9_detail_route.odb $(ECO_BUILD)/stamps/filler
	$(ECO_ENV) $(call layout,$(ECO_BUILD)/logs/10_filler.log,$(TOP_FLOW)/filler.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/10_filler.odb $(ECO_BUILD)/stamps/final
	$(ECO_ENV) $(call layout,$(ECO_BUILD)/logs/final.log,$(TOP_FLOW)/final.tcl)

$(ECO_BUILD)/merged.gds: $(ECO_BUILD)/final.odb $(LANE_GDS) $(ECO_BUILD)/stamps/gds
	$(call merge_gds,$(ECO_BUILD)/logs/gds.log,$(ECO_BUILD)/final.def,$(abspath $(TOP_LEFS)),$(abspath $(TOP_LAYOUTS)),$(PLATFORM)/sg13g2.map,$@)

$(ECO_BUILD)/fill_plan.json: $(ECO_BUILD)/final.odb $(ECO_BUILD)/stamps/fill_zones
	$(ECO_ENV) $(call layout,$(ECO_BUILD)/logs/fill_zones.log,$(TOP_FLOW)/fill_zones.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/merged.gds $(ECO_BUILD)/fill_plan.json $(ECO_BUILD)/stamps/metal_fill
	$(call metal_fill,$(ECO_BUILD)/logs/metal_fill.log,$<,$(ECO_BUILD)/fill_plan.json,$@)

# views of the changed top, each corner in a session of its own
ECO_VIEWS     := $(ECO_BUILD)/views

$(ECO_VIEWS)/fse_top.views.sdc: $(TOP_VIEWS)/fse_top.views.sdc
	@mkdir -p $(@D)
	cp $< $@

# the supply taps that the abstract checks, as the released grid wrote them
$(ECO_BUILD)/fse_top.sources.toml: $(TOP_BUILD)/3_power_grid.odb
	cp $(TOP_BUILD)/fse_top.sources.toml $@

$(ECO_VIEWS)/fse_top.lef: $(ECO_BUILD)/final.odb $(ECO_BUILD)/fse_top.sources.toml $(ECO_BUILD)/stamps/views
	$(ECO_ENV) $(call layout,$(ECO_BUILD)/logs/views_abstract.log,$(TOP_FLOW)/abstract.tcl)

$(ECO_VIEWS)/extracted.spef: $(ECO_BUILD)/final.odb $(TOP_FLOW)/extract.tcl
	@mkdir -p $(@D)
	$(ECO_ENV) $(EXTRACTOR) -log $(ECO_BUILD)/logs/views_extract.log $(TOP_FLOW)/extract.tcl > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/logs/views_extract.log; rm -f $@; exit 1; }
	@grep -q '^parasitics: ' $(ECO_BUILD)/logs/views_extract.log || { echo "$@: the extraction did not finish"; rm -f $@; exit 1; }

$(ECO_VIEWS)/fse_top_%.lib: $(ECO_BUILD)/final.odb $(ECO_VIEWS)/fse_top.views.sdc $(ECO_BUILD)/stamps/views \
                            $(ECO_VIEWS)/extracted.spef $(LANE_VIEWS)/fse_lane_%.lib $(ECO_SRAM_LIBS)
	$(ECO_ENV) TOP_VIEW_CORNER=$* $(call layout,$(ECO_BUILD)/logs/views_$*.log,$(TOP_FLOW)/timing_view.tcl)

eco-edits:   $(ECO_BUILD)/edits.tsv
eco-netlist: $(ECO_BUILD)/eco_1_netlist.odb
eco-place:   $(ECO_BUILD)/eco_2_place.odb
eco-repair:  $(ECO_BUILD)/eco_3_repair.odb
eco-route:   $(ECO_BUILD)/9_detail_route.odb
eco-final:   $(ECO_BUILD)/final.gds
eco-views:   $(ECO_VIEWS)/fse_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO_VIEWS)/fse_top_$(corner).lib)
eco:         eco-final eco-views

# ------------------------------------------------------------------------------
# Unit bench of the AHB handshake across hresetn
# ------------------------------------------------------------------------------

# The bench comes from the patched copy. ECO_UNIT_RTL=rtl runs it on the
# released RTL, which must fail.
ECO_UNIT_RTL  ?= $(ECO_SRC)/rtl

.PHONY: eco-unit

eco-unit: $(ECO_BUILD)/design.json
	UNIT_BUILD=$(abspath $(ECO_BUILD))/unit/$(subst /,_,$(ECO_UNIT_RTL)) sh $(ECO_SRC)/tb/unit/fse_ahb_reset_run.sh $(ECO_UNIT_RTL)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The cells that the ECO added and removed, drawn into the build; a copy of
# the picture is committed by hand with the run's record.
.PHONY: eco-image

eco-image: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/images
	python3 scripts/eco_map.py $(TOP_BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/images/eco_cells.png \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef))
