# ==============================================================================
# signoff.mk    Whole sign-off, IR maps and hand-off views
# ==============================================================================

# The sign-off command writes each level's run to build/signoff/NAME, where
# the top's levels check looks for the lane's run. The IR maps and the
# hand-off read the runs named here, which may be other runs of the same
# layouts.
SIGNOFF_LANE  ?= build/signoff/fse_lane
SIGNOFF_TOP   ?= build/signoff/fse_top
HANDOFF       ?= build/handoff
IR_MAP_DIR    ?= build/ir_maps

.PHONY: signoff signoff-lane signoff-top signoff-eco ir-maps handoff

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

# $(call signoff_level,CONFIG,LOG): one whole run in the command's own
# folder, passed on SIGNOFF PASS alone
define signoff_level
	@mkdir -p $(dir $(2))
	@status=0; signoff run $(1) -j $(THREADS) > $(2) 2>&1 || status=$$?; \
	grep -E '^(FAIL|ERROR) ' $(2); \
	verdict=$$(tail -n 1 $(2)); echo "$$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) test $$status -eq 0 ;; *) exit 1 ;; esac
endef

signoff-lane:
	$(call signoff_level,signoff/fse_lane.toml,build/signoff/fse_lane.log)

signoff-top:
	$(call signoff_level,signoff/fse_top.toml,build/signoff/fse_top.log)

# ------------------------------------------------------------------------------
# IR maps
# ------------------------------------------------------------------------------

# The IR check solves both rails at the typical corner, so VDD is drawn
# against 1.2 V and VSS against 0 V. Results older than the layout they
# came from count as missing. Every map whose results exist is drawn before
# a missing one fails the target. The maps go under build/, so that a
# sign-off leaves the work tree as it was; the pictures in doc/images are
# copied from there by hand.
# $(call ir_map,LEVEL,RUN,NET,SUPPLY,LAYOUT)
ir_map = if [ ! -f $(2)/ir/$(3).voltage.csv ]; then \
	    echo "FAIL ir_map: $(2)/ir/$(3).voltage.csv is missing"; failed=1; \
	elif [ $(5) -nt $(2)/ir/$(3).voltage.csv ]; then \
	    echo "FAIL ir_map: $(2)/ir/$(3).voltage.csv is older than $(5)"; failed=1; \
	else \
	    echo "ir_$(1)_$(3).png from $(2)"; \
	    python3 scripts/ir_map.py $(2)/ir/$(3).voltage.csv $(4) $(IR_MAP_DIR)/ir_$(1)_$(3).png || failed=1; \
	fi;

ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@failed=0; \
	$(call ir_map,lane,$(SIGNOFF_LANE),VDD,1.2,$(LANE_BUILD)/final.def) \
	$(call ir_map,lane,$(SIGNOFF_LANE),VSS,0,$(LANE_BUILD)/final.def) \
	$(call ir_map,top,$(SIGNOFF_TOP),VDD,1.2,$(TOP_BUILD)/final.def) \
	$(call ir_map,top,$(SIGNOFF_TOP),VSS,0,$(TOP_BUILD)/final.def) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

# The top is handed off from the ECO's build and its own sign-off run, the
# lane from its release build and run.
HANDOFF_TOP_BUILD   ?= build/eco
HANDOFF_TOP_SIGNOFF ?= build/signoff/fse_top_eco1
HANDOFF_BIST        ?= $(SIM_BUILD)/bist

# Each level's set is gathered from its final database, its views and its
# sign-off run into $(HANDOFF)/NAME: the database as final.odb and DEF, the
# GDS, the abstract, the timing views, the netlist, the SPEF of each corner
# and the SDC of each mode at each corner. The SPEF is sign-off's own
# extraction, since the flow extracts at nominal values alone. The SDC is
# generated from the constraints that the run timed, with its port delays
# counted from the clock arrivals that the run measured, and each is read
# back in OpenSTA on the set's netlist and SPEF, where every port path must
# keep its sign-off slack within 1 ps. The project's part in
# $(HANDOFF)/project holds the power-virus IR maps of both rails at both
# levels, drawn here by make ir-maps from the voltage files that go with
# them, and the logs of the memory BIST on the routed netlists. A file older
# than the layout or run it came from counts as missing, and every file that
# exists is gathered before a missing one fails the target. manifest.tsv
# gives each file's level, size, SHA-256, commit and source.
HANDOFF_MAPS  := $(HANDOFF)/logs/ir_maps

# $(call handoff_netlist,NAME,BUILD): the netlist of the final database,
# without fill cells
handoff_netlist = \
	if [ -f $(2)/final.odb ]; then \
	    NETLIST_DATABASE=$(2)/final.odb NETLIST_OUT=$(HANDOFF)/$(1)/$(1).v \
	    $(PNR) -log $(HANDOFF)/logs/$(1)_netlist.log scripts/handoff_netlist.tcl > /dev/null 2>&1 \
	    || { grep Error $(HANDOFF)/logs/$(1)_netlist.log; rm -f $(HANDOFF)/$(1)/$(1).v; }; \
	fi;

handoff:
	@rm -rf $(HANDOFF)/fse_lane $(HANDOFF)/fse_top $(HANDOFF)/project $(HANDOFF)/logs $(HANDOFF)/manifest.txt $(HANDOFF)/manifest.tsv
	@mkdir -p $(HANDOFF)/fse_lane $(HANDOFF)/fse_top $(HANDOFF)/project $(HANDOFF_MAPS)
	@$(call handoff_netlist,fse_lane,$(LANE_BUILD)) $(call handoff_netlist,fse_top,$(HANDOFF_TOP_BUILD)) true
	@-python3 scripts/handoff_sdc.py --level fse_lane --signoff $(SIGNOFF_LANE) --out $(HANDOFF)/fse_lane
	@-python3 scripts/handoff_sdc.py --level fse_top --signoff $(HANDOFF_TOP_SIGNOFF) --out $(HANDOFF)/fse_top
	@-$(MAKE) --no-print-directory ir-maps IR_MAP_DIR=$(HANDOFF_MAPS) SIGNOFF_LANE=$(SIGNOFF_LANE) \
	    SIGNOFF_TOP=$(HANDOFF_TOP_SIGNOFF) TOP_BUILD=$(HANDOFF_TOP_BUILD)
	@failed=0; \
	python3 scripts/handoff.py --out $(HANDOFF) --lane-build $(LANE_BUILD) --top-build $(HANDOFF_TOP_BUILD) \
	    --lane-signoff $(SIGNOFF_LANE) --top-signoff $(HANDOFF_TOP_SIGNOFF) --ir-maps $(HANDOFF_MAPS) \
	    --bist $(HANDOFF_BIST) || failed=1; \
	python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF) --level fse_lane --signoff $(SIGNOFF_LANE) \
	    --out $(HANDOFF)/logs/sdc_check || failed=1; \
	python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF) --level fse_top --signoff $(HANDOFF_TOP_SIGNOFF) \
	    --out $(HANDOFF)/logs/sdc_check || failed=1; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# The lane and the released top are built to GDS, the top on the lane's
# views, and ECO 1 is made on the released top's database. The lane and the
# changed top are each signed off whole, one after the other; the released
# top's own configuration is not run here. The project's own checks, the IR
# maps and the hand-off follow, all on the changed top, its patched RTL and
# bench, in folders of their own, with the ECO's unit bench of the AHB
# handshake. Every step runs whatever the steps before
# it left, so a level that fails sign-off still gets the other checks, and
# the target fails at the end if any step failed.
SIGNOFF_BUILDS := lane-final top-final eco
SIGNOFF_STEPS  := $(SIGNOFF_BUILDS) lane-pins signoff-lane signoff-eco eco-unit \
                  scan-shift xcheck bist-netlist flat-timing boundary-timing fill-timing \
                  ir-budget power-ratio ir-maps handoff
SIGNOFF_READS  := SIGNOFF_LANE=build/signoff/fse_lane SIGNOFF_TOP=build/signoff/fse_top_eco1 \
                  FLAT_LANE_SIGNOFF=build/signoff/fse_lane FLAT_TOP_SIGNOFF=build/signoff/fse_top_eco1 \
                  TOP_BUILD=$(ECO_BUILD) TOP_NETLIST=$(ECO_BUILD)/final.v SIM_BUILD=$(ECO_BUILD)/simchecks \
                  SIM_BENCH=$(ECO_SRC)/tb/fse_tb.sv XCHECK_RTL=$(ECO_SRC)/rtl FLAT_BUILD=$(ECO_BUILD)/flatchecks \
                  HANDOFF_BIST=$(ECO_BUILD)/simchecks/bist

signoff-eco: $(ECO_BUILD)/design.json
	$(call signoff_level,signoff/fse_top_eco1.toml,build/signoff/fse_top_eco1.log)

signoff:
	@summary=""; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    case " $(SIGNOFF_BUILDS) " in *" $$step "*) reads="" ;; *) reads="$(SIGNOFF_READS)" ;; esac; \
	    if $(MAKE) --no-print-directory $$step $$reads; then \
	        result=passed; \
	    else \
	        result=FAILED; failed=$$((failed + 1)); \
	    fi; \
	    line="$$step: $$result in $$(($$(date +%s) - start)) s"; \
	    case $$step in signoff-lane) log=build/signoff/fse_lane.log ;; signoff-eco) log=build/signoff/fse_top_eco1.log ;; *) log="" ;; esac; \
	    if [ -n "$$log" ] && [ -f $$log ] && [ $$(stat -c %Y $$log) -ge $$start ]; then line="$$line, $$(tail -n 1 $$log)"; fi; \
	    echo "$$line"; \
	    summary="$$summary$$line\n"; \
	done; \
	echo; printf '%b' "$$summary"; \
	echo "$$(($(words $(SIGNOFF_STEPS)) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
