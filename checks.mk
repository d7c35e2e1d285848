# ==============================================================================
# checks.mk    Scan, unknown-state and BIST simulations of the design
# ==============================================================================

# Each target prints PASS or FAIL lines and fails on any FAIL. The scan and
# BIST runs take the routed netlists that the lane and top flows leave, and
# never start those flows.

.PHONY: sim-checks scan-shift scan-shift-lane scan-shift-top xcheck bist-netlist lane-pins

sim-checks: scan-shift xcheck bist-netlist

SIM_BUILD     ?= build/simchecks
LANE_NETLIST  ?= $(LANE_BUILD)/final.v
TOP_NETLIST   ?= $(TOP_BUILD)/final.v
SIM_SEED      ?= 1
SIM_BENCH     ?= tb/fse_tb.sv
XCHECK_RTL    ?= rtl
XCHECK_BENCH  ?= tb

# the core period of the simulations, release 1.1's unless a speed grade sets it
CORE_PERIOD   := $(or $(CORE_PERIOD_NS),8.333)

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# The cells' function is read from the Liberty. It gives no function for the
# clock gate, whose model comes from tb/models.
SIM_LIBERTY   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAMS     := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MODELS    := $(SIM_BUILD)/cells.v tb/models/sg13g2_slgcp_1.v

$(SIM_BUILD)/cells.v: $(SIM_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(SIM_BUILD)/cells.log 2>&1 || { cat $(SIM_BUILD)/cells.log; rm -f $@; exit 1; }
	@grep -q '^module sg13g2_sdfrbpq_1' $@ || { echo "FAIL $@: no scan flop model"; rm -f $@; exit 1; }
	@! grep -q '^module sg13g2_slgcp_1' $@ || { echo "FAIL $@: a clock gate model beside tb/models"; rm -f $@; exit 1; }

# A missing netlist fails the check, which builds none.
$(LANE_NETLIST) $(TOP_NETLIST):
	@echo "FAIL no netlist $@ (make lane-final, make top-final)"; exit 1

$(SIM_BUILD)/lane_final.v: $(LANE_NETLIST) scripts/sim_netlist.py
	@mkdir -p $(@D)
	python3 scripts/sim_netlist.py $< $@

$(SIM_BUILD)/top_final.v: $(TOP_NETLIST) scripts/sim_netlist.py
	@mkdir -p $(@D)
	python3 scripts/sim_netlist.py $< $@

# Routed netlists start from random flop and memory contents, as in the
# sign-off's gate-level runs.
VERILATE      := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                 --x-initial unique --x-assign unique
SIM_START     := +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# $(call scan_shift,LEVEL,TOP,NETLISTS,TRACE): chains traced in the netlists,
# shifted in shift mode at 25 MHz and judged against the trace
define scan_shift
	@rm -rf $(SIM_BUILD)/scan_$(1) && mkdir -p $(SIM_BUILD)/scan_$(1)
	python3 scripts/scan_shift.py trace --cells $(SIM_MODELS) $(SIM_SRAMS) $(4) \
	    --out $(SIM_BUILD)/scan_$(1)/trace.txt --plusargs $(SIM_BUILD)/scan_$(1)/plusargs
	$(VERILATE) --top-module fse_scan_tb -GTOP=$(2) -Mdir $(SIM_BUILD)/scan_$(1)/obj \
	    tb/fse_scan_tb.sv $(3) $(SIM_MODELS) $(SIM_SRAMS) > $(SIM_BUILD)/scan_$(1)/build.log 2>&1 \
	    || { grep -A3 '%Error' $(SIM_BUILD)/scan_$(1)/build.log | head -20; echo "FAIL $(1) scan: no simulation build"; exit 1; }
	-$(SIM_BUILD)/scan_$(1)/obj/Vfse_scan_tb $$(cat $(SIM_BUILD)/scan_$(1)/plusargs) $(SIM_START) > $(SIM_BUILD)/scan_$(1)/run.log 2>&1
	python3 scripts/scan_shift.py judge --level $(1) --trace $(SIM_BUILD)/scan_$(1)/trace.txt --log $(SIM_BUILD)/scan_$(1)/run.log
endef

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(SIM_BUILD)/cells.v $(SIM_BUILD)/lane_final.v
	$(call scan_shift,lane,0,$(SIM_BUILD)/lane_final.v,--lane $(LANE_NETLIST))

# The lanes' chains run through the routed lane netlist in each instance.
scan-shift-top: $(SIM_BUILD)/cells.v $(SIM_BUILD)/lane_final.v $(SIM_BUILD)/top_final.v
	$(call scan_shift,top,1,$(SIM_BUILD)/top_final.v $(SIM_BUILD)/lane_final.v,--lane $(LANE_NETLIST) --top $(TOP_NETLIST))

# ------------------------------------------------------------------------------
# Unknown states after reset
# ------------------------------------------------------------------------------

xcheck:
	tools/xcheck.sh $(SIM_BUILD)/xcheck $(XCHECK_RTL) $(XCHECK_BENCH)

# ------------------------------------------------------------------------------
# Memory BIST on the routed netlists
# ------------------------------------------------------------------------------

# The top's testbench, run bist, on the routed top with the routed lane in
# every instance and the kit's SRAM models, from random flops and memories
# and from all ones. Only a last line of BENCH PASS passes. The simulator's
# own report lines start with a dash.
bist-netlist: $(SIM_BUILD)/cells.v $(SIM_BUILD)/lane_final.v $(SIM_BUILD)/top_final.v
	@rm -rf $(SIM_BUILD)/bist && mkdir -p $(SIM_BUILD)/bist
	@date +%s > $(SIM_BUILD)/bist/build.start
	$(VERILATE) --top-module fse_tb -Mdir $(SIM_BUILD)/bist/obj $(SIM_BENCH) $(SIM_BUILD)/top_final.v \
	    $(SIM_BUILD)/lane_final.v $(SIM_MODELS) $(SIM_SRAMS) > $(SIM_BUILD)/bist/build.log 2>&1 \
	    || { grep -A3 '%Error' $(SIM_BUILD)/bist/build.log | head -20; echo "FAIL bist-netlist: no simulation build"; exit 1; }
	@echo "bist-netlist: simulation built in $$(($$(date +%s) - $$(cat $(SIM_BUILD)/bist/build.start))) s"
	@failed=0; \
	for start in "random:+verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)" "all-ones:+verilator+rand+reset+1"; do \
	    name=$${start%%:*}; log=$(SIM_BUILD)/bist/run_$$name.log; \
	    begin=$$(date +%s); status=0; \
	    $(SIM_BUILD)/bist/obj/Vfse_tb +test=bist +period_ns=$(CORE_PERIOD) $${start#*:} > $$log 2>&1 || status=$$?; \
	    seconds=$$(($$(date +%s) - begin)); \
	    grep -E 'BENCH (PASS|FAIL)|%Error|Assertion' $$log | head -20; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS bist-netlist, $$name start: BENCH PASS on the routed netlists, run in $$seconds s"; \
	    else \
	        echo "FAIL bist-netlist, $$name start: exit $$status, last line '$$last', run in $$seconds s"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Lane abstract against its GDS
# ------------------------------------------------------------------------------

# Every pin shape of the lane's abstract must lie on the GDS pin shapes of a
# net labelled with its name, and every piece of GDS metal under the
# abstract's obstructions or pins.
lane-pins:
	python3 scripts/lane_pins.py --lef $(LANE_VIEWS)/fse_lane.lef --gds $(LANE_BUILD)/final.gds
