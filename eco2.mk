# ==============================================================================
# eco2.mk    ECO 2 on release 1.3 at both grades, included by the Makefile
# ==============================================================================

# ECO 2 changes metal and via layers alone, on release 1.3's routed layouts.
# Its RTL, model and bench changes are patches in eco/eco2/, applied to a
# second copy made from ECO 1's patched copy, so that releases 1.1 to 1.3
# keep building from the sources they were signed off with.

.PHONY: eco2-src eco2-cases eco2-unit

ECO2_BUILD    := build/eco2
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_CASES    := $(ECO2_BUILD)/cases
ECO2_PATCHES  := $(sort $(wildcard eco/eco2/*.patch))

eco2-src: $(ECO2_BUILD)/stamps/copy
eco2-cases: $(ECO2_CASES)/stamp

$(ECO2_BUILD)/stamps/src: FORCE
	$(call stamp,$(ECO2_PATCHES) $(wildcard model/*.py),none)

# the copy follows ECO 1's copy and ECO 2's own patches
$(ECO2_BUILD)/stamps/copy: $(ECO_BUILD)/design.json $(ECO2_BUILD)/stamps/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# every earlier case's records and ECO 2's own cases, from ECO 2's model
$(ECO2_CASES)/stamp: $(ECO2_BUILD)/stamps/copy
	rm -rf $(ECO2_CASES)
	python3 $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_CASES) > $(ECO2_BUILD)/cases.log
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of ECO 2's RTL at each level's period
# ------------------------------------------------------------------------------

# Each ECO level's files.synth. The cone comparison reads it against the
# released layout's netlist.
ECO2_LANE_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(LANE_RTL))
ECO2_TOP_RTL  := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

ECO2_LEVELS   := fse_lane_eco2 fse_top_eco2 fse_lane_eco2_133 fse_top_eco2_133
ECO2_PERIOD_fse_lane_eco2     :=
ECO2_PERIOD_fse_top_eco2      :=
ECO2_PERIOD_fse_lane_eco2_133 := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP)
ECO2_PERIOD_fse_top_eco2_133  := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP)

.PHONY: eco2-synth
eco2-synth: $(foreach level,$(ECO2_LEVELS),build/$(level)/synth.v)

# $(call eco2_synth,LEVEL,KIND,SOURCES,SCRIPT,SDC): rules of one level's synthesis
define eco2_synth
build/$(1)/stamps/synth: FORCE
	$$(call stamp,$(3) $(4) $(5),none,$(STATE_UNITS) $$(ECO2_PERIOD_$(1)))

build/$(1)/synth.v: build/$(1)/stamps/synth | $$(ECO2_BUILD)/stamps/copy
	@mkdir -p $$(@D)/synth_new $$(@D)/logs
	$$(ECO2_PERIOD_$(1)) $$(call $(2),$$(@D)/synth_new,$(firstword $(5)),$(3),$(STATE_UNITS))
	@if cmp -s $$(@D)/synth_new/synth.v $$@; then touch $$@; else cp $$(@D)/synth_new/synth.v $$@; fi
	@cp $$(@D)/synth_new/synth_*.rpt $$(@D)/synth_new/synth.log $$(@D)/logs/
endef

$(foreach level,fse_lane_eco2 fse_lane_eco2_133,$(eval $(call eco2_synth,$(level),synthesize,$(ECO2_LANE_RTL),$(SYNTH_SCRIPT),$(LANE_SDC))))
$(foreach level,fse_top_eco2 fse_top_eco2_133,$(eval $(call eco2_synth,$(level),synthesize_top,$(ECO2_TOP_RTL),$(SYNTH_TOP_SCRIPT),$(TOP_SDC))))

# ------------------------------------------------------------------------------
# Unit bench of the sample evaluator
# ------------------------------------------------------------------------------

# ECO 2's RTL must pass the new rule. Release 1.3's RTL, from ECO 1's copy,
# must pass the old rule and fail the new one on an access check.
ECO2_UNIT     := $(ECO2_BUILD)/unit

eco2-unit: $(ECO2_BUILD)/stamps/copy
	UNIT_BUILD=$(abspath $(ECO2_UNIT))/eco2 sh $(ECO2_SRC)/tb/unit/fse_sample_eval_run.sh $(ECO2_SRC)/rtl 1.4
	! UNIT_BUILD=$(abspath $(ECO2_UNIT))/release_1_3 sh $(ECO2_SRC)/tb/unit/fse_sample_eval_run.sh $(ECO_SRC)/rtl 1.3 1.4
	grep -q '^RESULT PASS$$' $(ECO2_UNIT)/release_1_3/rule_1.3.log
	grep -q ' FAIL \(read\|write\) ' $(ECO2_UNIT)/release_1_3/rule_1.4.log
	UNIT_BUILD=$(abspath $(ECO2_UNIT))/ahb_reset sh $(ECO2_SRC)/tb/unit/fse_ahb_reset_run.sh $(ECO2_SRC)/rtl
	@echo "eco2-unit: ECO 2's RTL passes the rule of release 1.4, release 1.3's RTL fails it"

# ------------------------------------------------------------------------------
# The ECO stage on release 1.3's routed layouts
# ------------------------------------------------------------------------------

# One stage for every level and grade: the changed cones and their spares,
# the netlist edits on the released database, the changed nets routed with
# every other wire held, their wiring spliced into the patched DEF, and the
# level's own final stage, GDS, metal fill and views after it.
ECO2_FLOW      := flow/eco2
ECO2_HELD      := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO2_LIBERTY   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO2_LANE_LEFS := $(LANE_LEFS)
ECO2_TOP_LEFS   = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_KIT)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

ECO2_START_fse_lane_eco2     := build/fse_lane_spare
ECO2_START_fse_lane_eco2_133 := build/fse_lane_spare_133
ECO2_START_fse_top_eco2      := build/fse_top_spare
ECO2_START_fse_top_eco2_133  := build/fse_top_spare_133
ECO2_LANE_fse_top_eco2       := build/fse_lane_eco2
ECO2_LANE_fse_top_eco2_133   := build/fse_lane_eco2_133
ECO2_GRADE_fse_lane_eco2     :=
ECO2_GRADE_fse_top_eco2      :=
ECO2_GRADE_fse_lane_eco2_133 := $(ECO2_PERIOD_fse_lane_eco2_133) LANE_GRADE_SETTINGS=$(GRADE_LANE_SETTINGS)
ECO2_GRADE_fse_top_eco2_133  := $(ECO2_PERIOD_fse_top_eco2_133)

# $(call eco2_stage,LEVEL,LEFS,STAGE): the ECO's own steps of one level, up to
# the database named as the level's stage before its final one
define eco2_stage
build/$(1)/stamps/cones: FORCE
	$$(call stamp,scripts/eco2_cones.py scripts/eco_cones.py $(ECO2_LIBERTY),none,$(ECO2_CONES_FLAGS_$(1)))
build/$(1)/stamps/netlist: FORCE
	$$(call stamp,$(ECO2_FLOW)/netlist.tcl $(ECO2_FLOW)/settings.tcl,none)
build/$(1)/stamps/route: FORCE
	$$(call stamp,$(ECO2_FLOW)/route.tcl $(ECO2_FLOW)/settings.tcl,none)
build/$(1)/stamps/splice: FORCE
	$$(call stamp,scripts/eco2_splice.py $(ECO2_FLOW)/load.tcl,none,$(ECO2_HELD))

# The edits and the report are replaced only when their text changes, so
# that a change of the script alone leaves the layout steps after it as they
# are, and the final DEF stays newer than the report it was made from.
build/$(1)/eco2_cones.json: build/$(1)/synth.v $(ECO2_START_$(1))/final.v $(ECO2_START_$(1))/synth.v $(ECO2_START_$(1))/final.def build/$(1)/stamps/cones $(filter build/%,$(2))
	@mkdir -p build/$(1)/logs
	python3 scripts/eco2_cones.py $(ECO2_START_$(1))/final.v $(ECO2_START_$(1))/synth.v build/$(1)/synth.v \
	    --def $(ECO2_START_$(1))/final.def --liberty $(ECO2_LIBERTY) $(foreach lef,$(2),--lef $(lef)) \
	    --edits build/$(1)/edits.new --report $$@.new --endpoints build/$(1)/eco2_endpoints.txt $(ECO2_CONES_FLAGS_$(1)) \
	    > build/$(1)/logs/eco2_cones.log 2>&1 || { tail -5 build/$(1)/logs/eco2_cones.log; rm -f $$@; exit 1; }
	@grep '^fix: \|^proved: ' build/$(1)/logs/eco2_cones.log
	@if cmp -s build/$(1)/edits.new build/$(1)/edits.tsv; then rm build/$(1)/edits.new; else mv build/$(1)/edits.new build/$(1)/edits.tsv; fi
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/edits.tsv: build/$(1)/eco2_cones.json
	@test -s $$@

build/$(1)/eco2_1_netlist.def: build/$(1)/edits.tsv $(ECO2_START_$(1))/final.odb build/$(1)/stamps/netlist
	ECO2_START=$(ECO2_START_$(1))/final.odb ECO2_DIR=build/$(1) $$(call layout,build/$(1)/logs/eco2_netlist.log,$(ECO2_FLOW)/netlist.tcl)

build/$(1)/eco2_2_route.def: build/$(1)/eco2_1_netlist.def build/$(1)/stamps/route $(filter build/%,$(2))
	ECO2_START=$(ECO2_START_$(1))/final.odb ECO2_DIR=build/$(1) ECO2_LEFS="$(2)" \
	    $$(call layout,build/$(1)/logs/eco2_route.log,$(ECO2_FLOW)/route.tcl)
	@grep '^Held as\|^Router check\|^Antenna check' build/$(1)/logs/eco2_route.log

build/$(1)/eco2_3_splice.def: build/$(1)/eco2_2_route.def build/$(1)/stamps/splice
	python3 scripts/eco2_splice.py build/$(1)/eco2_1_netlist.def $$< build/$(1)/reroute.txt $$@ \
	    --held $(ECO2_HELD) --report build/$(1)/eco2_nets.json > build/$(1)/logs/eco2_splice.log || { rm -f $$@; exit 1; }

build/$(1)/$(3).odb: build/$(1)/eco2_3_splice.def $(filter build/%,$(2))
	ECO2_START=$(ECO2_START_$(1))/final.odb ECO2_DIR=build/$(1) ECO2_LEFS="$(2)" ECO2_STAGE=$(3) \
	    $$(call layout,build/$(1)/logs/eco2_load.log,$(ECO2_FLOW)/load.tcl)
	rm -rf build/$(1)/kit && cp -r $(ECO2_START_$(1))/kit build/$(1)/kit
endef

$(foreach level,fse_lane_eco2 fse_lane_eco2_133,$(eval $(call eco2_stage,$(level),$(ECO2_LANE_LEFS),11_fill)))
$(foreach level,fse_top_eco2 fse_top_eco2_133,$(eval $(call eco2_stage,$(level),$(ECO2_TOP_LEFS) $(ECO2_LANE_$(level))/views/fse_lane.lef,10_filler)))

# $(call eco2_lane,LEVEL): the lane's final stage, GDS with metal fill and views
define eco2_lane
build/$(1)/final.odb: build/$(1)/11_fill.odb $(LANE_FLOW)/12_final.tcl
	$(ECO2_GRADE_$(1)) LANE_BUILD=build/$(1) $$(call layout,build/$(1)/logs/12_final.log,$(LANE_FLOW)/12_final.tcl)

build/$(1)/merged.gds: build/$(1)/final.odb
	$$(call merge_gds,build/$(1)/logs/gds.log,build/$(1)/final.def,$(LANE_LEFS),$(LANE_LAYOUTS),$(PLATFORM)/sg13g2.map,$$@)

build/$(1)/fill_plan.json: $(ECO2_START_$(1))/fill_plan.json
	cp $$< $$@

build/$(1)/final.gds: build/$(1)/merged.gds build/$(1)/fill_plan.json
	$$(call metal_fill,build/$(1)/logs/metal_fill.log,$$<,build/$(1)/fill_plan.json,$$@)

build/$(1)/views/fse_lane.views.sdc: $(ECO2_START_$(1))/views/fse_lane.views.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/fse_lane.lef: build/$(1)/final.odb
	@mkdir -p $$(@D)
	$(ECO2_GRADE_$(1)) LANE_BUILD=build/$(1) LANE_VIEW_STAGE=final $$(call layout,build/$(1)/logs/views_abstract.log,$(LANE_FLOW)/abstract.tcl)

build/$(1)/views/extracted.spef: build/$(1)/final.odb
	@mkdir -p $$(@D)
	LANE_BUILD=build/$(1) $(EXTRACTOR) -log build/$(1)/logs/views_extract.log $(LANE_FLOW)/extract.tcl > /dev/null 2>&1 || { tail -20 build/$(1)/logs/views_extract.log; rm -f $$@; exit 1; }
	@grep -q '^parasitics: ' build/$(1)/logs/views_extract.log || { echo "$$@: the extraction did not finish"; rm -f $$@; exit 1; }

build/$(1)/views/fse_lane_%.lib: build/$(1)/final.odb build/$(1)/views/fse_lane.views.sdc build/$(1)/views/extracted.spef
	$(ECO2_GRADE_$(1)) LANE_BUILD=build/$(1) LANE_VIEW_STAGE=final LANE_VIEW_CORNER=$$* \
	    $$(call layout,build/$(1)/logs/views_$$*.log,$(LANE_FLOW)/timing_view.tcl)

$(1): build/$(1)/final.gds build/$(1)/views/fse_lane.lef $(foreach corner,$(LANE_CORNERS),build/$(1)/views/fse_lane_$(corner).lib)
endef

$(foreach level,fse_lane_eco2 fse_lane_eco2_133,$(eval $(call eco2_lane,$(level))))

# $(call eco2_top,LEVEL): the top's final stage, GDS with the ECO's lanes and
# metal fill, and views
define eco2_top
build/$(1)/final.odb: build/$(1)/10_filler.odb $(TOP_FLOW)/final.tcl $(ECO2_LANE_$(1))/views/fse_lane_slow.lib $(ECO2_LANE_$(1))/views/fse_lane_fast.lib
	$(ECO2_GRADE_$(1)) TOP_BUILD_DIR=build/$(1) LANE_VIEWS=$(ECO2_LANE_$(1))/views \
	    $$(call layout,build/$(1)/logs/final.log,$(TOP_FLOW)/final.tcl)

build/$(1)/merged.gds: build/$(1)/final.odb $(ECO2_LANE_$(1))/final.gds
	$$(call merge_gds,build/$(1)/logs/gds.log,build/$(1)/final.def,$(abspath $(ECO2_TOP_LEFS) $(ECO2_LANE_$(1))/views/fse_lane.lef),$(abspath $(filter-out $(LANE_GDS),$(TOP_LAYOUTS)) $(ECO2_LANE_$(1))/final.gds),$(PLATFORM)/sg13g2.map,$$@)

build/$(1)/fill_plan.json: build/$(1)/final.odb $(ECO2_LANE_$(1))/fill_plan.json
	TOP_BUILD_DIR=build/$(1) LANE_VIEWS=$(ECO2_LANE_$(1))/views $$(call layout,build/$(1)/logs/fill_zones.log,$(TOP_FLOW)/fill_zones.tcl)

build/$(1)/final.gds: build/$(1)/merged.gds build/$(1)/fill_plan.json
	$$(call metal_fill,build/$(1)/logs/metal_fill.log,$$<,build/$(1)/fill_plan.json,$$@)

build/$(1)/fse_top.sources.toml: $(ECO2_START_$(1))/fse_top.sources.toml
	cp $$< $$@

build/$(1)/views/fse_top.views.sdc: $(ECO2_START_$(1))/views/fse_top.views.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/fse_top.lef: build/$(1)/final.odb build/$(1)/fse_top.sources.toml
	@mkdir -p $$(@D)
	TOP_BUILD_DIR=build/$(1) LANE_VIEWS=$(ECO2_LANE_$(1))/views $$(call layout,build/$(1)/logs/views_abstract.log,$(TOP_FLOW)/abstract.tcl)

build/$(1)/views/extracted.spef: build/$(1)/final.odb
	@mkdir -p $$(@D)
	TOP_BUILD_DIR=build/$(1) LANE_VIEWS=$(ECO2_LANE_$(1))/views $(EXTRACTOR) -log build/$(1)/logs/views_extract.log $(TOP_FLOW)/extract.tcl > /dev/null 2>&1 || { tail -20 build/$(1)/logs/views_extract.log; rm -f $$@; exit 1; }
	@grep -q '^parasitics: ' build/$(1)/logs/views_extract.log || { echo "$$@: the extraction did not finish"; rm -f $$@; exit 1; }

build/$(1)/views/fse_top_%.lib: build/$(1)/final.odb build/$(1)/views/fse_top.views.sdc build/$(1)/views/extracted.spef $(ECO2_LANE_$(1))/views/fse_lane_%.lib
	$(ECO2_GRADE_$(1)) TOP_BUILD_DIR=build/$(1) LANE_VIEWS=$(ECO2_LANE_$(1))/views TOP_VIEW_CORNER=$$* \
	    $$(call layout,build/$(1)/logs/views_$$*.log,$(TOP_FLOW)/timing_view.tcl)

$(1): build/$(1)/final.gds build/$(1)/views/fse_top.lef $(foreach corner,$(TOP_CORNERS),build/$(1)/views/fse_top_$(corner).lib)
endef

$(foreach level,fse_top_eco2 fse_top_eco2_133,$(eval $(call eco2_top,$(level))))

.PHONY: eco2 eco2-120 eco2-133 $(ECO2_LEVELS)
eco2-120: fse_lane_eco2 fse_top_eco2
eco2-133: fse_lane_eco2_133 fse_top_eco2_133
eco2: eco2-120 eco2-133

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

.PHONY: signoff-lane-eco2 signoff-top-eco2 signoff-lane-eco2-133 signoff-top-eco2-133

signoff-lane-eco2: $(ECO2_CASES)/stamp
	$(call signoff_level,signoff/fse_lane_eco2.toml,build/signoff/fse_lane_eco2.log)

signoff-top-eco2: $(ECO2_CASES)/stamp
	$(call signoff_level,signoff/fse_top_eco2.toml,build/signoff/fse_top_eco2.log)

signoff-lane-eco2-133: $(ECO2_CASES)/stamp
	$(call signoff_level,signoff/fse_lane_eco2_133.toml,build/signoff/fse_lane_eco2_133.log)

signoff-top-eco2-133: $(ECO2_CASES)/stamp
	$(call signoff_level,signoff/fse_top_eco2_133.toml,build/signoff/fse_top_eco2_133.log)

# The inputs that each grade's changed nets reach, at the top and in every
# lane, for the fill-aware flat timing of release 1.3 and of ECO 2.
# $(call eco2_paths,GRADE,SUFFIX): the list of one grade
define eco2_paths
build/eco2/paths_$(1).txt: build/fse_lane_eco2$(2)/eco2_cones.json build/fse_top_eco2$(2)/eco2_cones.json
	@mkdir -p $$(@D)
	{ cat build/fse_top_eco2$(2)/eco2_endpoints.txt; \
	  for lane in u_lane0 u_lane1 u_lane2 u_lane3; do sed "s|^|$$$$lane/|" build/fse_lane_eco2$(2)/eco2_endpoints.txt; done; } > $$@
	{ cat build/fse_top_eco2$(2)/eco2_endpoints_patch.txt; \
	  for lane in u_lane0 u_lane1 u_lane2 u_lane3; do sed "s|^|$$$$lane/|" build/fse_lane_eco2$(2)/eco2_endpoints_patch.txt; done; } > build/eco2/patch_$(1).txt
endef

$(eval $(call eco2_paths,120,))
$(eval $(call eco2_paths,133,_133))

# The own checks of make sim-checks, flat-checks, ir-maps and handoff read
# each ECO grade's builds, sign-off runs, patched sources and cases with
# these, and write to folders of that grade's own.
ECO2_READS := LANE_BUILD=build/fse_lane_eco2 LANE_VIEWS=build/fse_lane_eco2/views \
              TOP_BUILD=build/fse_top_eco2 TOP_NETLIST=build/fse_top_eco2/final.v \
              SIGNOFF_LANE=build/signoff/fse_lane_eco2 SIGNOFF_TOP=build/signoff/fse_top_eco2 \
              FLAT_LANE_SIGNOFF=build/signoff/fse_lane_eco2 FLAT_TOP_SIGNOFF=build/signoff/fse_top_eco2 \
              SIM_BUILD=build/fse_top_eco2/simchecks SIM_BENCH=$(ECO2_SRC)/tb/fse_tb.sv POWER_BENCH=$(ECO2_SRC)/tb/fse_tb.sv \
              XCHECK_RTL=$(ECO2_SRC)/rtl XCHECK_BENCH=$(ECO2_SRC)/tb \
              FLAT_BUILD=build/fse_top_eco2/flatchecks IR_MAP_DIR=build/ir_maps_eco2 FILL_THROUGH=$(abspath build/eco2/paths_120.txt) FILL_THROUGH_PATCH=$(abspath build/eco2/patch_120.txt) \
              HANDOFF=build/handoff_eco2 HANDOFF_TOP_BUILD=build/fse_top_eco2 HANDOFF_ECO2=1 HANDOFF_GRADE=120 \
              HANDOFF_LANE_START=build/fse_lane_spare HANDOFF_TOP_START=build/fse_top_spare \
              HANDOFF_TOP_SIGNOFF=build/signoff/fse_top_eco2 HANDOFF_BIST=build/fse_top_eco2/simchecks/bist

ECO2_133_READS := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP) \
                  LANE_BUILD=build/fse_lane_eco2_133 LANE_VIEWS=build/fse_lane_eco2_133/views \
                  TOP_BUILD=build/fse_top_eco2_133 TOP_NETLIST=build/fse_top_eco2_133/final.v \
                  SIGNOFF_LANE=build/signoff/fse_lane_eco2_133 SIGNOFF_TOP=build/signoff/fse_top_eco2_133 \
                  FLAT_LANE_SIGNOFF=build/signoff/fse_lane_eco2_133 FLAT_TOP_SIGNOFF=build/signoff/fse_top_eco2_133 \
                  SIM_BUILD=build/fse_top_eco2_133/simchecks SIM_BENCH=$(ECO2_SRC)/tb/fse_tb.sv POWER_BENCH=$(ECO2_SRC)/tb/fse_tb.sv \
                  XCHECK_RTL=$(ECO2_SRC)/rtl XCHECK_BENCH=$(ECO2_SRC)/tb \
                  FLAT_BUILD=build/fse_top_eco2_133/flatchecks IR_MAP_DIR=build/ir_maps_eco2_133 FILL_THROUGH=$(abspath build/eco2/paths_133.txt) FILL_THROUGH_PATCH=$(abspath build/eco2/patch_133.txt) \
                  HANDOFF=build/handoff_eco2_133 HANDOFF_TOP_BUILD=build/fse_top_eco2_133 HANDOFF_ECO2=1 HANDOFF_GRADE=133 \
                  HANDOFF_LANE_START=build/fse_lane_spare_133 HANDOFF_TOP_START=build/fse_top_spare_133 \
                  HANDOFF_TOP_SIGNOFF=build/signoff/fse_top_eco2_133 HANDOFF_BIST=build/fse_top_eco2_133/simchecks/bist

# Release 1.3's fill-aware flat timing of the same inputs, in folders of
# its own, gives the changed paths' slack before the ECO.
ECO2_BEFORE_READS     := $(SPARE_READS) FLAT_BUILD=build/fse_top_spare/eco2_before FILL_THROUGH=$(abspath build/eco2/paths_120.txt)
ECO2_BEFORE_133_READS := $(SPARE_133_READS) FLAT_BUILD=build/fse_top_spare_133/eco2_before FILL_THROUGH=$(abspath build/eco2/paths_133.txt)

.PHONY: eco2-fill-timing eco2-133-fill-timing eco2-paths eco2-sim-checks eco2-flat-checks eco2-ir-maps eco2-handoff \
        eco2-133-sim-checks eco2-133-flat-checks eco2-133-ir-maps eco2-133-handoff eco2-before eco2-133-before

eco2-paths: build/eco2/paths_120.txt build/eco2/paths_133.txt

eco2-before: build/eco2/paths_120.txt
	$(MAKE) --no-print-directory fill-timing $(ECO2_BEFORE_READS)

eco2-133-before: build/eco2/paths_133.txt
	$(MAKE) --no-print-directory fill-timing $(ECO2_BEFORE_133_READS)

eco2-sim-checks:
	$(MAKE) --no-print-directory sim-checks $(ECO2_READS)

eco2-fill-timing: build/eco2/paths_120.txt
	$(MAKE) --no-print-directory fill-timing $(ECO2_READS)

eco2-133-fill-timing: build/eco2/paths_133.txt
	$(MAKE) --no-print-directory fill-timing $(ECO2_133_READS)

eco2-flat-checks: build/eco2/paths_120.txt
	$(MAKE) --no-print-directory -k flat-checks $(ECO2_READS)

eco2-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(ECO2_READS)

eco2-handoff:
	$(MAKE) --no-print-directory handoff $(ECO2_READS) HANDOFF_SPARES=1

eco2-133-sim-checks:
	$(MAKE) --no-print-directory sim-checks $(ECO2_133_READS)

eco2-133-flat-checks: build/eco2/paths_133.txt
	$(MAKE) --no-print-directory -k flat-checks $(ECO2_133_READS)

eco2-133-ir-maps:
	$(MAKE) --no-print-directory ir-maps $(ECO2_133_READS)

eco2-133-handoff:
	$(MAKE) --no-print-directory handoff $(ECO2_133_READS) HANDOFF_SPARES=1

# the changed paths' slack, both grades, from the runs of make eco2-before,
# eco2-133-before and the ECO levels' fill-timing
.PHONY: eco2-path-table
eco2-path-table:
	python3 scripts/eco2_paths.py --out build/eco2/paths \
	    --changed $(foreach level,$(ECO2_LEVELS),build/$(level)/eco2_cones.json) \
	    --grade 120MHz build/fse_top_spare/eco2_before/fill_timing build/fse_top_eco2/flatchecks/fill_timing \
	    --grade 133MHz build/fse_top_spare_133/eco2_before/fill_timing build/fse_top_eco2_133/flatchecks/fill_timing

# The cone search's proof must fail on a spoiled patch, at both levels.
.PHONY: eco2-cone-faults
eco2-cone-faults: build/fse_lane_eco2/synth.v build/fse_top_eco2/synth.v
	python3 scripts/eco2_cones.py $(ECO2_START_fse_lane_eco2)/final.v $(ECO2_START_fse_lane_eco2)/synth.v build/fse_lane_eco2/synth.v \
	    --def $(ECO2_START_fse_lane_eco2)/final.def --liberty $(ECO2_LIBERTY) $(foreach lef,$(ECO2_LANE_LEFS),--lef $(lef)) \
	    --edits /dev/null --report /dev/null --fault
	python3 scripts/eco2_cones.py $(ECO2_START_fse_top_eco2)/final.v $(ECO2_START_fse_top_eco2)/synth.v build/fse_top_eco2/synth.v \
	    --def $(ECO2_START_fse_top_eco2)/final.def --liberty $(ECO2_LIBERTY) \
	    $(foreach lef,$(ECO2_TOP_LEFS) build/fse_lane_eco2/views/fse_lane.lef,--lef $(lef)) \
	    --edits /dev/null --report /dev/null --fault

# ECO 2's bench on release 1.3's routed netlists. A copy of each 120 MHz ECO
# configuration names release 1.3's synthesis and layout of the same level,
# and the sign-off command's gate simulation alone runs on it. It must fail:
# in the lane on the runs whose records the new rule changes, among them
# random1 with the new cases, and at the top on every run, since each reads
# ID after power-on.
.PHONY: eco2-old-netlists
eco2-old-netlists: $(ECO2_CASES)/stamp
	@mkdir -p build/eco2
	sed -e 's|build/fse_lane_eco2/|build/fse_lane_spare/|g' signoff/fse_lane_eco2.toml > build/eco2/release_1_3_lane.toml
	sed -e 's|build/fse_top_eco2/|build/fse_top_spare/|g; s|build/fse_lane_eco2/|build/fse_lane_spare/|g' \
	    -e 's|build/signoff/fse_lane_eco2/|build/signoff/fse_lane_spare/|g' signoff/fse_top_eco2.toml > build/eco2/release_1_3_top.toml
	@status=0; for level in lane top; do \
	    signoff run build/eco2/release_1_3_$$level.toml --only gatesim -j $(THREADS) --out build/eco2/release_1_3_$$level \
	        > build/eco2/release_1_3_$$level.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) |^ +(error|failed)' build/eco2/release_1_3_$$level.log | head -30; \
	    if grep -q '^FAIL  gatesim' build/eco2/release_1_3_$$level.log; then \
	        echo "PASS eco2-old-netlists: ECO 2's bench fails on release 1.3's routed $$level"; \
	    else \
	        echo "FAIL eco2-old-netlists: ECO 2's bench does not fail on release 1.3's routed $$level"; status=1; \
	    fi; \
	done; exit $$status

# Pictures of each level's spares and changed nets, drawn into the build; a
# copy is committed by hand with the run's record.
.PHONY: eco2-images
eco2-images:
	@mkdir -p build/eco2/images
	@for level in $(ECO2_LEVELS); do \
	    case $$level in fse_lane*) lefs="$(ECO2_LANE_LEFS)" ;; *) lefs="$(ECO2_TOP_LEFS) build/fse_lane_eco2$${level#fse_top_eco2}/views/fse_lane.lef" ;; esac; \
	    python3 scripts/eco2_map.py build/$$level/final.def build/$$level/eco2_cones.json build/eco2/images/$$level.png \
	        $$(for lef in $$lefs; do printf -- '--lef %s ' $$lef; done) --width 1000 || exit 1; \
	done

# The new cases alone on release 1.3's routed lane: a copy of the cases
# whose random1 phases 0 to 2 hold release 1.3's records, so that the run
# passes them and its first miss falls in the new phases 3 and 4. The
# sign-off command's gate simulation runs that one run on release 1.3's
# synthesis and routed lane, where it must fail in phase 3 or 4.
.PHONY: eco2-new-cases
eco2-new-cases: $(ECO2_CASES)/stamp
	rm -rf build/eco2/cases_mixed && cp -r $(ECO2_CASES) build/eco2/cases_mixed
	for phase in p0 p1 p2; do rm -rf build/eco2/cases_mixed/random1/$$phase && cp -r tests/cases/random1/$$phase build/eco2/cases_mixed/random1/; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=random +seed=1 +cases=build/eco2/cases_mixed"]; \
	    d["bench"]["data"] = ["build/eco2/cases_mixed"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' designs/fse_lane_eco2.json build/eco2/new_cases.json
	sed -e 's|build/fse_lane_eco2/|build/fse_lane_spare/|g' -e 's|designs/fse_lane_eco2.json|build/eco2/new_cases.json|' \
	    signoff/fse_lane_eco2.toml > build/eco2/new_cases_1_3.toml
	-signoff run build/eco2/new_cases_1_3.toml --only gatesim -j $(THREADS) --out build/eco2/new_cases_1_3 > build/eco2/new_cases_1_3.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR) ' build/eco2/new_cases_1_3.log
	@log=$$(ls build/eco2/new_cases_1_3/gatesim/final/run.*seed1.log | head -1); \
	    grep -h '^phase p[0-9]: setup done\|BENCH FAIL' $$log | head -8; \
	    if grep -q '^FAIL  gatesim' build/eco2/new_cases_1_3.log && grep -B1000 'BENCH FAIL' $$log | grep -q 'phase p[34]: setup done'; then \
	        echo "PASS eco2-new-cases: the new cases fail on release 1.3's routed lane, in phase 3 or 4"; \
	    else echo "FAIL eco2-new-cases: the new cases do not fail on release 1.3's routed lane"; exit 1; fi
