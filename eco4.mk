# ==============================================================================
# eco4.mk    ECO 4 on release 1.5's tops at both grades
# ==============================================================================

# ECO 4 gives the core its own copy of the AHB bridge's request toggle. Its
# RTL and bench changes are patches in eco/eco4/, applied to a fourth copy
# made from ECO 3's copy, so that releases 1.1 to 1.5 keep building from the
# sources they were signed off with. The lanes are release 1.4's.

.PHONY: eco4-src

ECO4_BUILD    := build/eco4
ECO4_SRC      := $(ECO4_BUILD)/src
ECO4_PATCHES  := $(sort $(wildcard eco/eco4/*.patch))

eco4-src: $(ECO4_BUILD)/stamps/copy

$(ECO4_BUILD)/stamps/src: FORCE
	$(call stamp,$(ECO4_PATCHES),none)

# the copy follows ECO 3's copy and ECO 4's own patches
$(ECO4_BUILD)/stamps/copy: $(ECO3_BUILD)/stamps/copy $(ECO4_BUILD)/stamps/src
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of ECO 4's RTL at each grade's period
# ------------------------------------------------------------------------------

ECO4_TOP_RTL  := $(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO4_LEVELS   := fse_top_eco4 fse_top_eco4_133
ECO4_PERIOD_fse_top_eco4     :=
ECO4_PERIOD_fse_top_eco4_133 := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP)

.PHONY: eco4-synth
eco4-synth: $(foreach level,$(ECO4_LEVELS),build/$(level)/synth.v)

# $(call eco4_synth,LEVEL): rules of one level's synthesis
define eco4_synth
build/$(1)/stamps/synth: FORCE
	$$(call stamp,$$(ECO4_TOP_RTL) $$(SYNTH_TOP_SCRIPT) $$(TOP_SDC),none,$$(ECO4_PERIOD_$(1)))

build/$(1)/synth.v: build/$(1)/stamps/synth | $$(ECO4_BUILD)/stamps/copy
	@mkdir -p $$(@D)/synth_new $$(@D)/logs
	$$(ECO4_PERIOD_$(1)) $$(call synthesize_top,$$(@D)/synth_new,$$(firstword $$(TOP_SDC)),$$(ECO4_TOP_RTL))
	@if cmp -s $$(@D)/synth_new/synth.v $$@; then touch $$@; else cp $$(@D)/synth_new/synth.v $$@; fi
	@cp $$(@D)/synth_new/synth_*.rpt $$(@D)/synth_new/synth.log $$(@D)/logs/
endef

$(foreach level,$(ECO4_LEVELS),$(eval $(call eco4_synth,$(level))))

# ------------------------------------------------------------------------------
# The ECO stage on release 1.5's routed tops
# ------------------------------------------------------------------------------

# ECO 2's stage serves again, from release 1.5's top of the same grade. The
# new register, the core's copy of the request toggle, takes the nearest
# free spare flip-flop on hclk. A net of the layout that reaches a pin of
# the patch more than 400 um from its driver is driven through the spare
# buffer nearest that driver, so that no gate drives a new wire that long:
# at 120 MHz the bridge's core-reset synchronizer and the core's request
# synchronizer lie about 900 um east of the toggle logic.
ECO4_CONES_FLAGS := --new-registers --inverted-gates --mux-and --prefix eco4_ --buffer-distance 400

ECO2_START_fse_top_eco4        := build/fse_top_eco3
ECO2_START_fse_top_eco4_133    := build/fse_top_eco3_133
ECO2_LANE_fse_top_eco4         := build/fse_lane_eco2
ECO2_LANE_fse_top_eco4_133     := build/fse_lane_eco2_133
ECO2_GRADE_fse_top_eco4        :=
ECO2_GRADE_fse_top_eco4_133    := $(ECO4_PERIOD_fse_top_eco4_133)
ECO2_CONES_FLAGS_fse_top_eco4     := $(ECO4_CONES_FLAGS) --adopted build/fse_top_eco3/eco2_cones.json
ECO2_CONES_FLAGS_fse_top_eco4_133 := $(ECO4_CONES_FLAGS) --adopted build/fse_top_eco3_133/eco2_cones.json

$(foreach level,$(ECO4_LEVELS),$(eval $(call eco2_stage,$(level),$(ECO2_TOP_LEFS) $(ECO2_LANE_$(level))/views/fse_lane.lef,10_filler)))
$(foreach level,$(ECO4_LEVELS),$(eval $(call eco2_top,$(level))))

.PHONY: eco4 $(ECO4_LEVELS)
eco4: $(ECO4_LEVELS)

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

.PHONY: signoff-top-eco4 signoff-top-eco4-133

signoff-top-eco4: $(ECO2_CASES)/stamp $(ECO4_BUILD)/stamps/copy
	$(call signoff_level,signoff/fse_top_eco4.toml,build/signoff/fse_top_eco4.log)

signoff-top-eco4-133: $(ECO2_CASES)/stamp $(ECO4_BUILD)/stamps/copy
	$(call signoff_level,signoff/fse_top_eco4_133.toml,build/signoff/fse_top_eco4_133.log)

# The inputs that each grade's changed nets reach, for the fill-aware flat
# timing of release 1.5 and of ECO 4. The lanes are unchanged.
$(ECO4_BUILD)/paths_120.txt: build/fse_top_eco4/eco2_cones.json
	@mkdir -p $(@D)
	cp build/fse_top_eco4/eco2_endpoints.txt $@
	cp build/fse_top_eco4/eco2_endpoints_patch.txt $(ECO4_BUILD)/patch_120.txt

$(ECO4_BUILD)/paths_133.txt: build/fse_top_eco4_133/eco2_cones.json
	@mkdir -p $(@D)
	cp build/fse_top_eco4_133/eco2_endpoints.txt $@
	cp build/fse_top_eco4_133/eco2_endpoints_patch.txt $(ECO4_BUILD)/patch_133.txt

# The own checks of make sim-checks, flat-checks, ir-maps and handoff read
# each ECO grade's builds, sign-off runs, patched sources and ECO 2's cases
# with these, and write to folders of that grade's own.
ECO4_READS := LANE_BUILD=build/fse_lane_eco2 LANE_VIEWS=build/fse_lane_eco2/views \
              TOP_BUILD=build/fse_top_eco4 TOP_NETLIST=build/fse_top_eco4/final.v \
              SIGNOFF_LANE=build/signoff/fse_lane_eco2 SIGNOFF_TOP=build/signoff/fse_top_eco4 \
              FLAT_LANE_SIGNOFF=build/signoff/fse_lane_eco2 FLAT_TOP_SIGNOFF=build/signoff/fse_top_eco4 \
              SIM_BUILD=build/fse_top_eco4/simchecks SIM_BENCH=$(ECO4_SRC)/tb/fse_tb.sv POWER_BENCH=$(ECO4_SRC)/tb/fse_tb.sv \
              XCHECK_RTL=$(ECO4_SRC)/rtl XCHECK_BENCH=$(ECO4_SRC)/tb \
              FLAT_BUILD=build/fse_top_eco4/flatchecks IR_MAP_DIR=build/ir_maps_eco4 \
              FILL_THROUGH=$(abspath $(ECO4_BUILD)/paths_120.txt) FILL_THROUGH_PATCH=$(abspath $(ECO4_BUILD)/patch_120.txt) \
              HANDOFF=build/handoff_eco4 HANDOFF_TOP_BUILD=build/fse_top_eco4 HANDOFF_ECO2=1 HANDOFF_TOP_ECO=eco4 HANDOFF_GRADE=120 HANDOFF_MASKS="masks_120.txt masks_120.json" \
              HANDOFF_LANE_START=build/fse_lane_spare HANDOFF_TOP_START=build/fse_top_eco3 \
              HANDOFF_TOP_SIGNOFF=build/signoff/fse_top_eco4 HANDOFF_BIST=build/fse_top_eco4/simchecks/bist \
              RESET_CLEAR_TOP=build/fse_top_eco4 RESET_CLEAR_LANE=build/fse_lane_eco2 RESET_CLEAR_RUN=build/signoff/fse_top_eco4

ECO4_133_READS := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP) \
                  LANE_BUILD=build/fse_lane_eco2_133 LANE_VIEWS=build/fse_lane_eco2_133/views \
                  TOP_BUILD=build/fse_top_eco4_133 TOP_NETLIST=build/fse_top_eco4_133/final.v \
                  SIGNOFF_LANE=build/signoff/fse_lane_eco2_133 SIGNOFF_TOP=build/signoff/fse_top_eco4_133 \
                  FLAT_LANE_SIGNOFF=build/signoff/fse_lane_eco2_133 FLAT_TOP_SIGNOFF=build/signoff/fse_top_eco4_133 \
                  SIM_BUILD=build/fse_top_eco4_133/simchecks SIM_BENCH=$(ECO4_SRC)/tb/fse_tb.sv POWER_BENCH=$(ECO4_SRC)/tb/fse_tb.sv \
                  XCHECK_RTL=$(ECO4_SRC)/rtl XCHECK_BENCH=$(ECO4_SRC)/tb \
                  FLAT_BUILD=build/fse_top_eco4_133/flatchecks IR_MAP_DIR=build/ir_maps_eco4_133 \
                  FILL_THROUGH=$(abspath $(ECO4_BUILD)/paths_133.txt) FILL_THROUGH_PATCH=$(abspath $(ECO4_BUILD)/patch_133.txt) \
                  HANDOFF=build/handoff_eco4_133 HANDOFF_TOP_BUILD=build/fse_top_eco4_133 HANDOFF_ECO2=1 HANDOFF_TOP_ECO=eco4 HANDOFF_GRADE=133 HANDOFF_MASKS="masks_133.txt masks_133.json" \
                  HANDOFF_LANE_START=build/fse_lane_spare_133 HANDOFF_TOP_START=build/fse_top_eco3_133 \
                  HANDOFF_TOP_SIGNOFF=build/signoff/fse_top_eco4_133 HANDOFF_BIST=build/fse_top_eco4_133/simchecks/bist \
                  RESET_CLEAR_TOP=build/fse_top_eco4_133 RESET_CLEAR_LANE=build/fse_lane_eco2_133 RESET_CLEAR_RUN=build/signoff/fse_top_eco4_133

# Release 1.5's fill-aware flat timing of the same inputs, in folders of
# its own, gives the changed paths' slack before the ECO.
ECO4_BEFORE_READS     := $(ECO3_READS) FLAT_BUILD=build/fse_top_eco3/eco4_before FILL_THROUGH=$(abspath $(ECO4_BUILD)/paths_120.txt) FILL_THROUGH_PATCH=
ECO4_BEFORE_133_READS := $(ECO3_133_READS) FLAT_BUILD=build/fse_top_eco3_133/eco4_before FILL_THROUGH=$(abspath $(ECO4_BUILD)/paths_133.txt) FILL_THROUGH_PATCH=

.PHONY: eco4-before eco4-133-before eco4-fill-timing eco4-133-fill-timing eco4-path-table

eco4-before: $(ECO4_BUILD)/paths_120.txt
	$(MAKE) --no-print-directory fill-timing $(ECO4_BEFORE_READS)

eco4-133-before: $(ECO4_BUILD)/paths_133.txt
	$(MAKE) --no-print-directory fill-timing $(ECO4_BEFORE_133_READS)

eco4-fill-timing: $(ECO4_BUILD)/paths_120.txt
	$(MAKE) --no-print-directory fill-timing $(ECO4_READS)

eco4-133-fill-timing: $(ECO4_BUILD)/paths_133.txt
	$(MAKE) --no-print-directory fill-timing $(ECO4_133_READS)

# the changed paths' slack, both grades, from the runs above
eco4-path-table:
	python3 scripts/eco2_paths.py --out $(ECO4_BUILD)/paths \
	    --changed $(foreach level,$(ECO4_LEVELS),build/$(level)/eco2_cones.json) \
	    --grade 120MHz build/fse_top_eco3/eco4_before/fill_timing build/fse_top_eco4/flatchecks/fill_timing \
	    --grade 133MHz build/fse_top_eco3_133/eco4_before/fill_timing build/fse_top_eco4_133/flatchecks/fill_timing

# Pictures of each top's spares and changed nets, drawn into the build; a
# copy is committed by hand with the run's record.
.PHONY: eco4-images
eco4-images:
	@mkdir -p $(ECO4_BUILD)/images
	@for level in $(ECO4_LEVELS); do \
	    python3 scripts/eco2_map.py build/$$level/final.def build/$$level/eco2_cones.json $(ECO4_BUILD)/images/$$level.png \
	        $(foreach lef,$(ECO2_TOP_LEFS),--lef $(lef)) --lef build/fse_lane_eco2$${level#fse_top_eco4}/views/fse_lane.lef \
	        --width 1000 || exit 1; \
	done

# The cone search's proof must fail on a spoiled patch at both grades.
.PHONY: eco4-cone-faults

# $(call eco4_cone_fault,LEVEL,LANE)
define eco4_cone_fault
	python3 scripts/eco2_cones.py $(ECO2_START_$(1))/final.v $(ECO2_START_$(1))/synth.v build/$(1)/synth.v \
	    --def $(ECO2_START_$(1))/final.def --liberty $(ECO2_LIBERTY) \
	    $(foreach lef,$(ECO2_TOP_LEFS),--lef $(lef)) --lef $(2)/views/fse_lane.lef \
	    --edits /dev/null --report /dev/null $(ECO2_CONES_FLAGS_$(1)) --fault
endef

eco4-cone-faults: build/fse_top_eco4/synth.v build/fse_top_eco4_133/synth.v
	$(call eco4_cone_fault,fse_top_eco4,build/fse_lane_eco2)
	$(call eco4_cone_fault,fse_top_eco4_133,build/fse_lane_eco2_133)

# ------------------------------------------------------------------------------
# Unit benches of the reset crossings
# ------------------------------------------------------------------------------

# ECO 3's benches with explicit path delays, and ECO 1's bench, run on ECO
# 4's RTL from ECO 4's copy of the benches: the end of a transfer still acts
# on a flip-flop copy of the core reset alone. The replay bench places short
# core resets against lumped delays on the reset and toggle paths, and must
# pass on ECO 4's RTL and fail on release 1.5's, which takes an AHB write and
# a TAP request again after the reset.
.PHONY: eco4-unit

ECO4_UNIT := $(ECO4_BUILD)/unit

$(ECO4_UNIT)/cells.v: $(ECO3_UNIT)/cells.v
	@mkdir -p $(@D)
	cp $< $@

eco4-unit: $(ECO4_BUILD)/stamps/copy $(ECO4_UNIT)/cells.v
	$(call eco3_unit_netlists,$(ECO4_UNIT)/eco4,$(ECO4_SRC)/rtl)
	UNIT_BUILD=$(abspath $(ECO4_UNIT))/eco4/ahb_edge sh $(ECO4_SRC)/tb/unit/fse_ahb_edge_run.sh \
	    $(ECO4_SRC)/rtl $(ECO4_UNIT)/eco4/fse_ahb_bridge.v $(ECO4_UNIT)/cells.v
	UNIT_BUILD=$(abspath $(ECO4_UNIT))/eco4/mbist_trst sh $(ECO4_SRC)/tb/unit/fse_mbist_trst_run.sh \
	    $(ECO4_SRC)/rtl $(ECO4_UNIT)/eco4/fse_mbist.v $(ECO4_UNIT)/cells.v
	UNIT_BUILD=$(abspath $(ECO4_UNIT))/ahb_reset sh $(ECO4_SRC)/tb/unit/fse_ahb_reset_run.sh $(ECO4_SRC)/rtl
	UNIT_BUILD=$(abspath $(ECO4_UNIT))/eco4/replay sh $(ECO4_SRC)/tb/unit/fse_reset_replay_run.sh $(ECO4_SRC)/rtl
	! UNIT_BUILD=$(abspath $(ECO4_UNIT))/release_1_5/replay sh $(ECO4_SRC)/tb/unit/fse_reset_replay_run.sh $(ECO3_SRC)/rtl
	@for run in ahb_120_80 ahb_120_62 ahb_120_16 ahb_133_80 ahb_133_62 ahb_133_16; do \
	    grep -q '^replayed writes [1-9]' $(ECO4_UNIT)/release_1_5/replay/$$run.log && \
	    grep -q ', CTRL written after the reset [1-9]' $(ECO4_UNIT)/release_1_5/replay/$$run.log || \
	    { echo "FAIL eco4-unit: release 1.5's $$run shows no replayed write"; exit 1; }; \
	done
	@for run in tap_120_20 tap_120_stop tap_133_20 tap_133_stop; do \
	    grep -q '^replayed BIST requests [1-9]' $(ECO4_UNIT)/release_1_5/replay/$$run.log && \
	    grep -q 'after the core reset ended with no TAP request since, run started 1' $(ECO4_UNIT)/release_1_5/replay/$$run.log || \
	    { echo "FAIL eco4-unit: release 1.5's $$run shows no replayed BIST request"; exit 1; }; \
	done
	@echo "eco4-unit: ECO 4's RTL passes the reset-crossing benches, release 1.5's RTL replays requests after short core resets"

# ------------------------------------------------------------------------------
# Clear of the toggles that the core reads
# ------------------------------------------------------------------------------

# The path from the fall of rst_n through each toggle's reset pin to the
# core's synchronizer, timed at the slow corner on the top's netlist with
# sign-off's parasitics, must end before the core's third clk edge after a
# 3 ns pulse. Release 1.5 has no such path and fails.
.PHONY: reset-clear reset-clear-fault

RESET_CLEAR_TOP   ?= build/fse_top_eco4
RESET_CLEAR_LANE  ?= build/fse_lane_eco2
RESET_CLEAR_RUN   ?= build/signoff/fse_top_eco4
RESET_CLEAR_OUT   ?= $(RESET_CLEAR_TOP)/reset_clear
RESET_CLEAR_SPEF  ?= $(RESET_CLEAR_RUN)/parasitics/slow_1p08V_125C.spef

reset-clear:
	@mkdir -p $(RESET_CLEAR_OUT)
	@RESET_CLEAR_OUT=$(RESET_CLEAR_OUT) CORE_PERIOD_NS=$(or $(CORE_PERIOD_NS),8.333) \
	    RESET_CLEAR_LANE_LIB=$(RESET_CLEAR_LANE)/views/fse_lane_slow.lib RESET_CLEAR_NETLIST=$(RESET_CLEAR_TOP)/final.v \
	    RESET_CLEAR_SPEF=$(RESET_CLEAR_SPEF) \
	    $(PNR) -log $(RESET_CLEAR_OUT)/reset_clear.log scripts/reset_clear.tcl > /dev/null 2>&1; \
	    status=$$?; grep '^\(PASS\|FAIL\) reset_clear' $(RESET_CLEAR_OUT)/reset_clear.log || echo "FAIL reset_clear: no result in $(RESET_CLEAR_OUT)/reset_clear.log"; \
	    test $$status -eq 0 && grep -q '^PASS reset_clear' $(RESET_CLEAR_OUT)/reset_clear.log && ! grep -q '^FAIL' $(RESET_CLEAR_OUT)/reset_clear.log

# The same check on release 1.5's top, with the flow's own extraction, must
# fail.
reset-clear-fault:
	! $(MAKE) --no-print-directory reset-clear RESET_CLEAR_TOP=build/fse_top_eco3 RESET_CLEAR_SPEF=build/fse_top_eco3/final_slow.spef \
	    RESET_CLEAR_OUT=build/fse_top_eco3/reset_clear_fault
	grep -q '^FAIL reset_clear: no path from the fall of rst_n through' build/fse_top_eco3/reset_clear_fault/reset_clear.log
