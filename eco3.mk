# ==============================================================================
# eco3.mk    ECO 3 on release 1.4's tops at both grades
# ==============================================================================

# ECO 3 changes the top's reset crossings. Its RTL and bench changes are
# patches in eco/eco3/, applied to a third copy made from ECO 2's copy, so
# that releases 1.1 to 1.4 keep building from the sources they were signed
# off with. The lanes are release 1.4's.

.PHONY: eco3-src

ECO3_BUILD    := build/eco3
ECO3_SRC      := $(ECO3_BUILD)/src
ECO3_PATCHES  := $(sort $(wildcard eco/eco3/*.patch))

eco3-src: $(ECO3_BUILD)/stamps/copy

$(ECO3_BUILD)/stamps/src: FORCE
	$(call stamp,$(ECO3_PATCHES),none)

# the copy follows ECO 2's copy and ECO 3's own patches
$(ECO3_BUILD)/stamps/copy: $(ECO2_BUILD)/stamps/copy $(ECO3_BUILD)/stamps/src
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of ECO 3's RTL at each grade's period
# ------------------------------------------------------------------------------

ECO3_TOP_RTL  := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO3_LEVELS   := fse_top_eco3 fse_top_eco3_133
ECO3_PERIOD_fse_top_eco3     :=
ECO3_PERIOD_fse_top_eco3_133 := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP)

.PHONY: eco3-synth
eco3-synth: $(foreach level,$(ECO3_LEVELS),build/$(level)/synth.v)

# $(call eco3_synth,LEVEL): rules of one level's synthesis
define eco3_synth
build/$(1)/stamps/synth: FORCE
	$$(call stamp,$$(ECO3_TOP_RTL) $$(SYNTH_TOP_SCRIPT) $$(TOP_SDC),none,$$(ECO3_PERIOD_$(1)))

build/$(1)/synth.v: build/$(1)/stamps/synth | $$(ECO3_BUILD)/stamps/copy
	@mkdir -p $$(@D)/synth_new $$(@D)/logs
	$$(ECO3_PERIOD_$(1)) $$(call synthesize_top,$$(@D)/synth_new,$$(firstword $$(TOP_SDC)),$$(ECO3_TOP_RTL))
	@if cmp -s $$(@D)/synth_new/synth.v $$@; then touch $$@; else cp $$(@D)/synth_new/synth.v $$@; fi
	@cp $$(@D)/synth_new/synth_*.rpt $$(@D)/synth_new/synth.log $$(@D)/logs/
endef

$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_synth,$(level))))

# ------------------------------------------------------------------------------
# The ECO stage on release 1.4's routed tops
# ------------------------------------------------------------------------------

# ECO 2's stage serves again, from release 1.4's top of the same grade. The
# cone search also gives each register that only ECO 3's RTL has a free
# spare flip-flop on its clock, and may mend a register's own input pins.
ECO2_START_fse_top_eco3        := build/fse_top_eco2
ECO2_START_fse_top_eco3_133    := build/fse_top_eco2_133
ECO2_LANE_fse_top_eco3         := build/fse_lane_eco2
ECO2_LANE_fse_top_eco3_133     := build/fse_lane_eco2_133
ECO2_GRADE_fse_top_eco3        :=
ECO2_GRADE_fse_top_eco3_133    := $(ECO3_PERIOD_fse_top_eco3_133)
ECO2_CONES_FLAGS_fse_top_eco3     := --new-registers --inverted-gates --prefix eco3_
ECO2_CONES_FLAGS_fse_top_eco3_133 := --new-registers --inverted-gates --prefix eco3_

$(foreach level,$(ECO3_LEVELS),$(eval $(call eco2_stage,$(level),$(ECO2_TOP_LEFS) $(ECO2_LANE_$(level))/views/fse_lane.lef,10_filler)))
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco2_top,$(level))))

.PHONY: eco3 $(ECO3_LEVELS)
eco3: $(ECO3_LEVELS)

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

.PHONY: signoff-top-eco3 signoff-top-eco3-133

signoff-top-eco3: $(ECO2_CASES)/stamp $(ECO3_BUILD)/stamps/copy
	$(call signoff_level,signoff/fse_top_eco3.toml,build/signoff/fse_top_eco3.log)

signoff-top-eco3-133: $(ECO2_CASES)/stamp $(ECO3_BUILD)/stamps/copy
	$(call signoff_level,signoff/fse_top_eco3_133.toml,build/signoff/fse_top_eco3_133.log)

# The inputs that each grade's changed nets reach, for the fill-aware flat
# timing of release 1.4 and of ECO 3. The lanes are unchanged.
$(ECO3_BUILD)/paths_120.txt: build/fse_top_eco3/eco2_cones.json
	@mkdir -p $(@D)
	cp build/fse_top_eco3/eco2_endpoints.txt $@
	cp build/fse_top_eco3/eco2_endpoints_patch.txt $(ECO3_BUILD)/patch_120.txt

$(ECO3_BUILD)/paths_133.txt: build/fse_top_eco3_133/eco2_cones.json
	@mkdir -p $(@D)
	cp build/fse_top_eco3_133/eco2_endpoints.txt $@
	cp build/fse_top_eco3_133/eco2_endpoints_patch.txt $(ECO3_BUILD)/patch_133.txt

# The own checks of make sim-checks, flat-checks, ir-maps and handoff read
# each ECO grade's builds, sign-off runs, patched sources and ECO 2's cases
# with these, and write to folders of that grade's own.
ECO3_READS := LANE_BUILD=build/fse_lane_eco2 LANE_VIEWS=build/fse_lane_eco2/views \
              TOP_BUILD=build/fse_top_eco3 TOP_NETLIST=build/fse_top_eco3/final.v \
              SIGNOFF_LANE=build/signoff/fse_lane_eco2 SIGNOFF_TOP=build/signoff/fse_top_eco3 \
              FLAT_LANE_SIGNOFF=build/signoff/fse_lane_eco2 FLAT_TOP_SIGNOFF=build/signoff/fse_top_eco3 \
              SIM_BUILD=build/fse_top_eco3/simchecks SIM_BENCH=$(ECO3_SRC)/tb/fse_tb.sv POWER_BENCH=$(ECO3_SRC)/tb/fse_tb.sv \
              XCHECK_RTL=$(ECO3_SRC)/rtl XCHECK_BENCH=$(ECO3_SRC)/tb \
              FLAT_BUILD=build/fse_top_eco3/flatchecks IR_MAP_DIR=build/ir_maps_eco3 \
              FILL_THROUGH=$(abspath $(ECO3_BUILD)/paths_120.txt) FILL_THROUGH_PATCH=$(abspath $(ECO3_BUILD)/patch_120.txt) \
              HANDOFF=build/handoff_eco3 HANDOFF_TOP_BUILD=build/fse_top_eco3 HANDOFF_ECO2=1 HANDOFF_TOP_ECO=eco3 HANDOFF_GRADE=120 HANDOFF_MASKS="masks_120.txt masks_120.json" \
              HANDOFF_LANE_START=build/fse_lane_spare HANDOFF_TOP_START=build/fse_top_eco2 \
              HANDOFF_TOP_SIGNOFF=build/signoff/fse_top_eco3 HANDOFF_BIST=build/fse_top_eco3/simchecks/bist

ECO3_133_READS := CORE_PERIOD_NS=$(GRADE_PERIOD) CORE_SETUP_UNCERTAINTY_NS=$(GRADE_SETUP) \
                  LANE_BUILD=build/fse_lane_eco2_133 LANE_VIEWS=build/fse_lane_eco2_133/views \
                  TOP_BUILD=build/fse_top_eco3_133 TOP_NETLIST=build/fse_top_eco3_133/final.v \
                  SIGNOFF_LANE=build/signoff/fse_lane_eco2_133 SIGNOFF_TOP=build/signoff/fse_top_eco3_133 \
                  FLAT_LANE_SIGNOFF=build/signoff/fse_lane_eco2_133 FLAT_TOP_SIGNOFF=build/signoff/fse_top_eco3_133 \
                  SIM_BUILD=build/fse_top_eco3_133/simchecks SIM_BENCH=$(ECO3_SRC)/tb/fse_tb.sv POWER_BENCH=$(ECO3_SRC)/tb/fse_tb.sv \
                  XCHECK_RTL=$(ECO3_SRC)/rtl XCHECK_BENCH=$(ECO3_SRC)/tb \
                  FLAT_BUILD=build/fse_top_eco3_133/flatchecks IR_MAP_DIR=build/ir_maps_eco3_133 \
                  FILL_THROUGH=$(abspath $(ECO3_BUILD)/paths_133.txt) FILL_THROUGH_PATCH=$(abspath $(ECO3_BUILD)/patch_133.txt) \
                  HANDOFF=build/handoff_eco3_133 HANDOFF_TOP_BUILD=build/fse_top_eco3_133 HANDOFF_ECO2=1 HANDOFF_TOP_ECO=eco3 HANDOFF_GRADE=133 HANDOFF_MASKS="masks_133.txt masks_133.json" \
                  HANDOFF_LANE_START=build/fse_lane_spare_133 HANDOFF_TOP_START=build/fse_top_eco2_133 \
                  HANDOFF_TOP_SIGNOFF=build/signoff/fse_top_eco3_133 HANDOFF_BIST=build/fse_top_eco3_133/simchecks/bist

# Release 1.4's fill-aware flat timing of the same inputs, in folders of
# its own, gives the changed paths' slack before the ECO.
ECO3_BEFORE_READS     := $(ECO2_READS) FLAT_BUILD=build/fse_top_eco2/eco3_before FILL_THROUGH=$(abspath $(ECO3_BUILD)/paths_120.txt) FILL_THROUGH_PATCH=
ECO3_BEFORE_133_READS := $(ECO2_133_READS) FLAT_BUILD=build/fse_top_eco2_133/eco3_before FILL_THROUGH=$(abspath $(ECO3_BUILD)/paths_133.txt) FILL_THROUGH_PATCH=

.PHONY: eco3-before eco3-133-before eco3-fill-timing eco3-133-fill-timing eco3-path-table

eco3-before: $(ECO3_BUILD)/paths_120.txt
	$(MAKE) --no-print-directory fill-timing $(ECO3_BEFORE_READS)

eco3-133-before: $(ECO3_BUILD)/paths_133.txt
	$(MAKE) --no-print-directory fill-timing $(ECO3_BEFORE_133_READS)

eco3-fill-timing: $(ECO3_BUILD)/paths_120.txt
	$(MAKE) --no-print-directory fill-timing $(ECO3_READS)

eco3-133-fill-timing: $(ECO3_BUILD)/paths_133.txt
	$(MAKE) --no-print-directory fill-timing $(ECO3_133_READS)

# the changed paths' slack, both grades, from the runs above
eco3-path-table:
	python3 scripts/eco2_paths.py --out $(ECO3_BUILD)/paths \
	    --changed $(foreach level,$(ECO3_LEVELS),build/$(level)/eco2_cones.json) \
	    --grade 120MHz build/fse_top_eco2/eco3_before/fill_timing build/fse_top_eco3/flatchecks/fill_timing \
	    --grade 133MHz build/fse_top_eco2_133/eco3_before/fill_timing build/fse_top_eco3_133/flatchecks/fill_timing

# Pictures of each top's spares and changed nets, drawn into the build; a
# copy is committed by hand with the run's record.
.PHONY: eco3-images
eco3-images:
	@mkdir -p $(ECO3_BUILD)/images
	@for level in $(ECO3_LEVELS); do \
	    python3 scripts/eco2_map.py build/$$level/final.def build/$$level/eco2_cones.json $(ECO3_BUILD)/images/$$level.png \
	        $(foreach lef,$(ECO2_TOP_LEFS),--lef $(lef)) --lef build/fse_lane_eco2$${level#fse_top_eco3}/views/fse_lane.lef \
	        --width 1000 || exit 1; \
	done

# The cone search's proof must fail on a spoiled patch at both grades.
.PHONY: eco3-cone-faults
eco3-cone-faults: build/fse_top_eco3/synth.v build/fse_top_eco3_133/synth.v
	@for level in $(ECO3_LEVELS); do \
	    start=$(ECO2_START_fse_top_eco3)$${level#fse_top_eco3}; \
	    python3 scripts/eco2_cones.py $$start/final.v $$start/synth.v build/$$level/synth.v \
	        --def $$start/final.def --liberty $(ECO2_LIBERTY) \
	        $(foreach lef,$(ECO2_TOP_LEFS),--lef $(lef)) --lef build/fse_lane_eco2$${level#fse_top_eco3}/views/fse_lane.lef \
	        --edits /dev/null --report /dev/null --new-registers --inverted-gates --prefix eco3_ --fault || exit 1; \
	done

# ------------------------------------------------------------------------------
# Unit benches of the reset crossings
# ------------------------------------------------------------------------------

# The bridge and the BIST controller are synthesized flat from each RTL, and
# delay elements are placed before the data pins of named flop groups, so
# that the fall of a reset synchronizer's output can reach one group later
# than another. The benches must pass on ECO 3's RTL and fail on release
# 1.4's with the fault in their logs, and ECO 1's bench must pass on ECO 3.
.PHONY: eco3-unit

ECO3_UNIT         := $(ECO3_BUILD)/unit
ECO3_UNIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO3_UNIT_BRIDGE  := fse_ahb_bridge.sv fse_sync.sv fse_reset_sync.sv fse_clock_gate.sv
ECO3_UNIT_MBIST   := fse_mbist.sv fse_sync.sv fse_reset_sync.sv
ECO3_BRIDGE_GROUPS := --group 'state=^state\[' --group 'ready=^ahb_hreadyout\$$' --group 'resp=^ahb_hresp\$$' \
                      --group 'rdata_low=^ahb_hrdata\[([0-9]|1[0-5])\]' --group 'rdata_high=^ahb_hrdata\[(1[6-9]|2[0-9]|3[01])\]'
ECO3_MBIST_GROUPS  := --group 'state=^state\[' --group 'clear=^bist_clr\$$' \
                      --group 'flags=^(done|profile_overwritten|refused)\$$' --group 'taken=^tap_taken\$$'

$(ECO3_UNIT)/cells.v: $(ECO3_UNIT_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; rm -f $@; exit 1; }
	@! grep -q '^module sg13g2_slgcp_1' $@ || { echo "FAIL $@: a clock gate model beside tb/models"; rm -f $@; exit 1; }

# $(call eco3_unit_netlist,FOLDER,RTL,TOP,FILES,GROUPS): FOLDER/TOP.v with
# its delay elements
define eco3_unit_netlist
	@rm -rf $(1)/$(3) && mkdir -p $(1)/$(3)
	$(call synthesize_unit,$(1)/$(3),$(3),$(addprefix $(2)/,$(4)))
	python3 scripts/pin_delay.py $(1)/$(3)/synth.v $(1)/$(3).v $(5)
endef

# $(call eco3_unit_netlists,FOLDER,RTL): both units of one RTL
define eco3_unit_netlists
	$(call eco3_unit_netlist,$(1),$(2),fse_ahb_bridge,$(ECO3_UNIT_BRIDGE),$(ECO3_BRIDGE_GROUPS))
	$(call eco3_unit_netlist,$(1),$(2),fse_mbist,$(ECO3_UNIT_MBIST),$(ECO3_MBIST_GROUPS))
endef

eco3-unit: $(ECO3_BUILD)/stamps/copy $(ECO3_UNIT)/cells.v
	$(call eco3_unit_netlists,$(ECO3_UNIT)/eco3,$(ECO3_SRC)/rtl)
	$(call eco3_unit_netlists,$(ECO3_UNIT)/release_1_4,$(ECO2_SRC)/rtl)
	UNIT_BUILD=$(abspath $(ECO3_UNIT))/eco3/ahb_edge sh $(ECO3_SRC)/tb/unit/fse_ahb_edge_run.sh \
	    $(ECO3_SRC)/rtl $(ECO3_UNIT)/eco3/fse_ahb_bridge.v $(ECO3_UNIT)/cells.v
	UNIT_BUILD=$(abspath $(ECO3_UNIT))/eco3/mbist_trst sh $(ECO3_SRC)/tb/unit/fse_mbist_trst_run.sh \
	    $(ECO3_SRC)/rtl $(ECO3_UNIT)/eco3/fse_mbist.v $(ECO3_UNIT)/cells.v
	! UNIT_BUILD=$(abspath $(ECO3_UNIT))/release_1_4/ahb_edge sh $(ECO3_SRC)/tb/unit/fse_ahb_edge_run.sh \
	    $(ECO2_SRC)/rtl $(ECO3_UNIT)/release_1_4/fse_ahb_bridge.v $(ECO3_UNIT)/cells.v
	grep -q '^RESULT PASS$$' $(ECO3_UNIT)/release_1_4/ahb_edge/equal.log
	grep -q 'read of 0008 ended OKAY with 0000000a (previous read.s data)' $(ECO3_UNIT)/release_1_4/ahb_edge/control_late.log
	grep -q 'ended OKAY 2 cycles after E1' $(ECO3_UNIT)/release_1_4/ahb_edge/state_data_late.log
	grep -q '(missed address phase)' $(ECO3_UNIT)/release_1_4/ahb_edge/response_data.log
	grep -q '(torn, bits ffff0000 from the previous read)' $(ECO3_UNIT)/release_1_4/ahb_edge/torn.log
	! UNIT_BUILD=$(abspath $(ECO3_UNIT))/release_1_4/mbist_trst sh $(ECO3_SRC)/tb/unit/fse_mbist_trst_run.sh \
	    $(ECO2_SRC)/rtl $(ECO3_UNIT)/release_1_4/fse_mbist.v $(ECO3_UNIT)/cells.v
	grep -q '^RESULT PASS$$' $(ECO3_UNIT)/release_1_4/mbist_trst/replay_at_once.log
	grep -q '^RESULT PASS$$' $(ECO3_UNIT)/release_1_4/mbist_trst/judge_equal.log
	grep -q 'width 0.80 position 0.40: trst_n pulse after a served request started 1 more runs' $(ECO3_UNIT)/release_1_4/mbist_trst/replay_idle.log
	grep -q 'width 0.80 position 0.40: BIST_REFUSED set after one TAP request' $(ECO3_UNIT)/release_1_4/mbist_trst/replay_busy.log
	grep -q 'split judgement, runs 1, table clears 0, PROFILE_OVERWRITTEN 0' $(ECO3_UNIT)/release_1_4/mbist_trst/judge_state.log
	UNIT_BUILD=$(abspath $(ECO3_UNIT))/ahb_reset sh $(ECO3_SRC)/tb/unit/fse_ahb_reset_run.sh $(ECO3_SRC)/rtl
	@echo "eco3-unit: ECO 3's RTL passes the reset-crossing benches, release 1.4's RTL fails them"
