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

# A release with spare cells adds each level's spare-cell list, written
# from its routed netlist and final DEF: instance, cell, place, clock and
# tied inputs.
HANDOFF_SPARES ?=
handoff_spares = \
	python3 scripts/spare_list.py --netlist $(2)/final.v --def $(2)/final.def --out $(HANDOFF)/$(1)/$(1)_spares.tsv \
	    $(if $(HANDOFF_ECO2),--eco $(2)/eco2_cones.json --edits $(2)/edits.tsv --released-netlist $(3)/final.v) || failed=1;

# ECO 2 marks in each spare-cell list the spares that it used and the ties
# that it cut, against the released level of the same grade, and adds its
# reports and the grade's mask lists to the set.
# A release whose top takes a later ECO names that ECO's mask lists, and
# the command that made them, in HANDOFF_MASKS and HANDOFF_TOP_ECO.
HANDOFF_ECO2  ?=
HANDOFF_GRADE ?=
HANDOFF_TOP_ECO  ?= eco2
HANDOFF_MASKS    ?= masks_$(HANDOFF_GRADE).txt masks_$(HANDOFF_GRADE).json masks_lane_$(HANDOFF_GRADE).txt masks_lane_$(HANDOFF_GRADE).json
handoff_eco2 = $(foreach file,eco2_cones.json eco2_nets.json edits.tsv,--extra fse_lane $(LANE_BUILD)/$(file) "make eco2") \
	$(foreach file,eco2_cones.json eco2_nets.json edits.tsv,--extra fse_top $(HANDOFF_TOP_BUILD)/$(file) "make $(HANDOFF_TOP_ECO)") \
	$(foreach file,$(HANDOFF_MASKS),--extra project build/$(HANDOFF_TOP_ECO)/$(file) "make $(HANDOFF_TOP_ECO)-masks")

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
	$(if $(HANDOFF_SPARES),$(call handoff_spares,fse_lane,$(LANE_BUILD),$(HANDOFF_LANE_START)) $(call handoff_spares,fse_top,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_START))) \
	python3 scripts/handoff.py --out $(HANDOFF) --lane-build $(LANE_BUILD) --top-build $(HANDOFF_TOP_BUILD) \
	    --lane-signoff $(SIGNOFF_LANE) --top-signoff $(HANDOFF_TOP_SIGNOFF) --ir-maps $(HANDOFF_MAPS) \
	    --bist $(HANDOFF_BIST) $(if $(HANDOFF_SPARES),--spares) $(if $(HANDOFF_ECO2),$(handoff_eco2)) || failed=1; \
	python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF) --level fse_lane --signoff $(SIGNOFF_LANE) \
	    --out $(HANDOFF)/logs/sdc_check || failed=1; \
	python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF) --level fse_top --signoff $(HANDOFF_TOP_SIGNOFF) \
	    --out $(HANDOFF)/logs/sdc_check || failed=1; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# A whole run is a list of steps. Each step runs make TARGET with READS once
# the steps that it reads have ended, whatever they gave, so a level that
# fails sign-off still gets the other checks, and the run fails at the end
# if any step failed. Each step's output is printed whole, in the order of
# the list, once all have ended.
SIGNOFF_STEP_DIR := build/signoff/steps
SIGNOFF_JOBS   := 3
SIGNOFF_NICE   := 10

SIGNOFF_READS  := SIGNOFF_LANE=build/signoff/fse_lane SIGNOFF_TOP=build/signoff/fse_top_eco1 \
                  FLAT_LANE_SIGNOFF=build/signoff/fse_lane FLAT_TOP_SIGNOFF=build/signoff/fse_top_eco1 \
                  TOP_BUILD=$(ECO_BUILD) TOP_NETLIST=$(ECO_BUILD)/final.v SIM_BUILD=$(ECO_BUILD)/simchecks \
                  SIM_BENCH=$(ECO_SRC)/tb/fse_tb.sv XCHECK_RTL=$(ECO_SRC)/rtl FLAT_BUILD=$(ECO_BUILD)/flatchecks \
                  HANDOFF_BIST=$(ECO_BUILD)/simchecks/bist

signoff-eco: $(ECO_BUILD)/design.json
	$(call signoff_level,signoff/fse_top_eco1.toml,build/signoff/fse_top_eco1.log)

# $(call signoff_step,RUN,NAME,TARGET,READS,AFTER): one step of the run RUN,
# which writes its output and its result line to files of its own
define signoff_step
$(1)_STEPS += $(2)
$(SIGNOFF_STEP_DIR)/$(1)/$(2).result: $(foreach step,$(5),$(SIGNOFF_STEP_DIR)/$(1)/$(step).result)
	@mkdir -p $(SIGNOFF_STEP_DIR)/$(1)
	@start=$$$$(date +%s); \
	case $(2) in signoff-*) niceness=0 ;; *) niceness=$(SIGNOFF_NICE) ;; esac; \
	if nice -n $$$$niceness $(MAKE) -j 1 --no-print-directory $(3) $(4) > $(SIGNOFF_STEP_DIR)/$(1)/$(2).log 2>&1; then result=passed; else result=FAILED; fi; \
	line="$(2): $$$$result in $$$$(($$$$(date +%s) - start)) s"; \
	verdict=$$$$(grep -h '^SIGNOFF ' $(SIGNOFF_STEP_DIR)/$(1)/$(2).log | tail -n 1); \
	if [ -n "$$$$verdict" ]; then line="$$$$line, $$$$verdict"; fi; \
	echo "$$$$line" > $$@; echo "$$$$line"
endef

# $(call signoff_run,RUN): every step of RUN, three at a time. A sign-off
# run at eight threads was seen to keep up to 12 cores busy, so the other
# steps run at a lower priority beside the sign-off runs.
define signoff_run
	@rm -rf $(SIGNOFF_STEP_DIR)/$(1)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(foreach step,$($(1)_STEPS),$(SIGNOFF_STEP_DIR)/$(1)/$(step).result)
	@passed=0; failed=0; \
	for step in $($(1)_STEPS); do \
	    echo "==== $$step"; cat $(SIGNOFF_STEP_DIR)/$(1)/$$step.log 2>/dev/null; \
	done; \
	echo; \
	for step in $($(1)_STEPS); do \
	    line=$$(cat $(SIGNOFF_STEP_DIR)/$(1)/$$step.result 2>/dev/null); \
	    case "$$line" in \
	        "$$step: passed in "*) passed=$$((passed + 1)) ;; \
	        "") line="$$step: FAILED, no result"; failed=$$((failed + 1)) ;; \
	        *) failed=$$((failed + 1)) ;; \
	    esac; \
	    echo "$$line"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# ------------------------------------------------------------------------------
# Release 1.4
# ------------------------------------------------------------------------------

# make signoff builds release 1.3's layouts of both grades from a clean
# checkout as ECO 2's start, with release 1.1's lane and released top whose
# pins the spare tops take, makes ECO 2 at both grades, and runs the sign-off
# command whole at the four ECO levels, one run at a time. Each grade's own
# checks run beside those runs on its builds, ECO 2's sources and cases, in
# folders of its own, and release 1.3's fill-aware flat timing of the same
# inputs gives the changed paths' slack before the ECO.
.PHONY: signoff signoff-1.3 signoff-1.2

# sources and builds
$(eval $(call signoff_step,R14,eco-src,eco-src,,))
$(eval $(call signoff_step,R14,eco2-cases,eco2-cases,,eco-src))
$(eval $(call signoff_step,R14,lane-final,lane-final,,eco-src))
$(eval $(call signoff_step,R14,spare-lane,spare-lane,,eco-src))
$(eval $(call signoff_step,R14,spare-lane-133,spare-lane-133,,eco-src))
$(eval $(call signoff_step,R14,top-final,top-final,,lane-final))
$(eval $(call signoff_step,R14,spare-top,spare-top,,spare-lane top-final))
$(eval $(call signoff_step,R14,spare-top-133,spare-top-133,,spare-lane-133 top-final))
$(eval $(call signoff_step,R14,eco2-lane,fse_lane_eco2,,spare-lane eco2-cases))
$(eval $(call signoff_step,R14,eco2-top,fse_top_eco2,,spare-top eco2-lane))
$(eval $(call signoff_step,R14,eco2-lane-133,fse_lane_eco2_133,,spare-lane-133 eco2-cases))
$(eval $(call signoff_step,R14,eco2-top-133,fse_top_eco2_133,,spare-top-133 eco2-lane-133))

# sign-off runs, one after another
$(eval $(call signoff_step,R14,signoff-lane-eco2,signoff-lane-eco2,,eco2-lane))
$(eval $(call signoff_step,R14,signoff-top-eco2,signoff-top-eco2,,eco2-top signoff-lane-eco2))
$(eval $(call signoff_step,R14,signoff-lane-eco2-133,signoff-lane-eco2-133,,eco2-lane-133 signoff-top-eco2))
$(eval $(call signoff_step,R14,signoff-top-eco2-133,signoff-top-eco2-133,,eco2-top-133 signoff-lane-eco2-133))

# the 120 MHz grade's own checks
$(eval $(call signoff_step,R14,eco2-unit,eco2-unit,,eco2-cases))
$(eval $(call signoff_step,R14,lane-pins-eco2,lane-pins,$(ECO2_READS),eco2-lane))
$(eval $(call signoff_step,R14,scan-shift-eco2,scan-shift,$(ECO2_READS),eco2-top))
$(eval $(call signoff_step,R14,xcheck-eco2,xcheck,$(ECO2_READS),eco2-cases))
$(eval $(call signoff_step,R14,bist-netlist-eco2,bist-netlist,$(ECO2_READS),eco2-top))
$(eval $(call signoff_step,R14,fill-timing-before,eco2-before,,spare-top eco2-top eco2-lane))
$(eval $(call signoff_step,R14,fill-timing-eco2,eco2-fill-timing,,eco2-top eco2-lane))
$(eval $(call signoff_step,R14,flat-timing-eco2,flat-timing,$(ECO2_READS),signoff-top-eco2))
$(eval $(call signoff_step,R14,boundary-timing-eco2,boundary-timing,$(ECO2_READS),signoff-top-eco2))
$(eval $(call signoff_step,R14,ir-budget-eco2,ir-budget,$(ECO2_READS),signoff-top-eco2))
$(eval $(call signoff_step,R14,power-ratio-eco2,power-ratio,$(ECO2_READS),signoff-top-eco2))
$(eval $(call signoff_step,R14,ir-maps-eco2,ir-maps,$(ECO2_READS),signoff-top-eco2))
$(eval $(call signoff_step,R14,handoff-eco2,handoff,$(ECO2_READS) HANDOFF_SPARES=1,signoff-top-eco2 bist-netlist-eco2 masks))

# the 133 MHz grade's own checks
$(eval $(call signoff_step,R14,lane-pins-eco2-133,lane-pins,$(ECO2_133_READS),eco2-lane-133))
$(eval $(call signoff_step,R14,scan-shift-eco2-133,scan-shift,$(ECO2_133_READS),eco2-top-133))
$(eval $(call signoff_step,R14,bist-netlist-eco2-133,bist-netlist,$(ECO2_133_READS),eco2-top-133))
$(eval $(call signoff_step,R14,fill-timing-before-133,eco2-133-before,,spare-top-133 eco2-top-133 eco2-lane-133))
$(eval $(call signoff_step,R14,fill-timing-eco2-133,eco2-133-fill-timing,,eco2-top-133 eco2-lane-133))
$(eval $(call signoff_step,R14,flat-timing-eco2-133,flat-timing,$(ECO2_133_READS),signoff-top-eco2-133))
$(eval $(call signoff_step,R14,boundary-timing-eco2-133,boundary-timing,$(ECO2_133_READS),signoff-top-eco2-133))
$(eval $(call signoff_step,R14,ir-budget-eco2-133,ir-budget,$(ECO2_133_READS),signoff-top-eco2-133))
$(eval $(call signoff_step,R14,power-ratio-eco2-133,power-ratio,$(ECO2_133_READS),signoff-top-eco2-133))
$(eval $(call signoff_step,R14,ir-maps-eco2-133,ir-maps,$(ECO2_133_READS),signoff-top-eco2-133))
$(eval $(call signoff_step,R14,handoff-eco2-133,handoff,$(ECO2_133_READS) HANDOFF_SPARES=1,signoff-top-eco2-133 bist-netlist-eco2-133 masks))

# both grades' mask lists and the changed paths' slack before and after
$(eval $(call signoff_step,R14,masks,eco2-masks,,eco2-top eco2-top-133))
$(eval $(call signoff_step,R14,paths,eco2-path-table,,fill-timing-before fill-timing-eco2 fill-timing-before-133 fill-timing-eco2-133))

signoff-1.4:
	$(call signoff_run,R14)

# ------------------------------------------------------------------------------
# Release 1.5
# ------------------------------------------------------------------------------

# Release 1.5's whole run, R47's steps: release 1.4's layouts of both
# grades from a clean checkout, as R14 builds them, ECO 3 on both grades'
# tops, and the sign-off command whole at release 1.4's lanes and ECO 3's
# tops, one run at a time, with each grade's own checks beside those runs.
# Release 1.4's fill-aware flat timing of the same inputs gives the changed
# paths' slack before ECO 3. make signoff-1.5 runs it again.
.PHONY: signoff-1.4

# sources and builds
$(eval $(call signoff_step,R15,eco-src,eco-src,,))
$(eval $(call signoff_step,R15,eco2-cases,eco2-cases,,eco-src))
$(eval $(call signoff_step,R15,eco3-src,eco3-src,,eco2-cases))
$(eval $(call signoff_step,R15,eco3-unit,eco3-unit,,eco3-src))
$(eval $(call signoff_step,R15,lane-final,lane-final,,eco-src))
$(eval $(call signoff_step,R15,spare-lane,spare-lane,,eco-src))
$(eval $(call signoff_step,R15,spare-lane-133,spare-lane-133,,eco-src))
$(eval $(call signoff_step,R15,top-final,top-final,,lane-final))
$(eval $(call signoff_step,R15,spare-top,spare-top,,spare-lane top-final))
$(eval $(call signoff_step,R15,spare-top-133,spare-top-133,,spare-lane-133 top-final))
$(eval $(call signoff_step,R15,eco2-lane,fse_lane_eco2,,spare-lane eco2-cases))
$(eval $(call signoff_step,R15,eco2-top,fse_top_eco2,,spare-top eco2-lane))
$(eval $(call signoff_step,R15,eco2-lane-133,fse_lane_eco2_133,,spare-lane-133 eco2-cases))
$(eval $(call signoff_step,R15,eco2-top-133,fse_top_eco2_133,,spare-top-133 eco2-lane-133))
$(eval $(call signoff_step,R15,eco3-top,fse_top_eco3,,eco2-top eco3-src))
$(eval $(call signoff_step,R15,eco3-top-133,fse_top_eco3_133,,eco2-top-133 eco3-src))

# sign-off runs, one after another
$(eval $(call signoff_step,R15,signoff-lane-eco2,signoff-lane-eco2,,eco2-lane))
$(eval $(call signoff_step,R15,signoff-top-eco3,signoff-top-eco3,,eco3-top signoff-lane-eco2))
$(eval $(call signoff_step,R15,signoff-lane-eco2-133,signoff-lane-eco2-133,,eco2-lane-133 signoff-top-eco3))
$(eval $(call signoff_step,R15,signoff-top-eco3-133,signoff-top-eco3-133,,eco3-top-133 signoff-lane-eco2-133))

# the 120 MHz grade's own checks
$(eval $(call signoff_step,R15,lane-pins-eco3,lane-pins,$(ECO3_READS),eco2-lane))
$(eval $(call signoff_step,R15,scan-shift-eco3,scan-shift,$(ECO3_READS),eco3-top))
$(eval $(call signoff_step,R15,xcheck-eco3,xcheck,$(ECO3_READS),eco3-src))
$(eval $(call signoff_step,R15,bist-netlist-eco3,bist-netlist,$(ECO3_READS),eco3-top))
$(eval $(call signoff_step,R15,fill-timing-before,eco3-before,,eco2-top eco3-top))
$(eval $(call signoff_step,R15,fill-timing-eco3,eco3-fill-timing,,eco3-top))
$(eval $(call signoff_step,R15,flat-timing-eco3,flat-timing,$(ECO3_READS),signoff-top-eco3))
$(eval $(call signoff_step,R15,boundary-timing-eco3,boundary-timing,$(ECO3_READS),signoff-top-eco3))
$(eval $(call signoff_step,R15,ir-budget-eco3,ir-budget,$(ECO3_READS),signoff-top-eco3))
$(eval $(call signoff_step,R15,power-ratio-eco3,power-ratio,$(ECO3_READS),signoff-top-eco3))
$(eval $(call signoff_step,R15,ir-maps-eco3,ir-maps,$(ECO3_READS),signoff-top-eco3))
$(eval $(call signoff_step,R15,handoff-eco3,handoff,$(ECO3_READS) HANDOFF_SPARES=1,signoff-top-eco3 bist-netlist-eco3 masks))

# the 133 MHz grade's own checks
$(eval $(call signoff_step,R15,lane-pins-eco3-133,lane-pins,$(ECO3_133_READS),eco2-lane-133))
$(eval $(call signoff_step,R15,scan-shift-eco3-133,scan-shift,$(ECO3_133_READS),eco3-top-133))
$(eval $(call signoff_step,R15,bist-netlist-eco3-133,bist-netlist,$(ECO3_133_READS),eco3-top-133))
$(eval $(call signoff_step,R15,fill-timing-before-133,eco3-133-before,,eco2-top-133 eco3-top-133))
$(eval $(call signoff_step,R15,fill-timing-eco3-133,eco3-133-fill-timing,,eco3-top-133))
$(eval $(call signoff_step,R15,flat-timing-eco3-133,flat-timing,$(ECO3_133_READS),signoff-top-eco3-133))
$(eval $(call signoff_step,R15,boundary-timing-eco3-133,boundary-timing,$(ECO3_133_READS),signoff-top-eco3-133))
$(eval $(call signoff_step,R15,ir-budget-eco3-133,ir-budget,$(ECO3_133_READS),signoff-top-eco3-133))
$(eval $(call signoff_step,R15,power-ratio-eco3-133,power-ratio,$(ECO3_133_READS),signoff-top-eco3-133))
$(eval $(call signoff_step,R15,ir-maps-eco3-133,ir-maps,$(ECO3_133_READS),signoff-top-eco3-133))
$(eval $(call signoff_step,R15,handoff-eco3-133,handoff,$(ECO3_133_READS) HANDOFF_SPARES=1,signoff-top-eco3-133 bist-netlist-eco3-133 masks))

# both grades' mask lists and the changed paths' slack before and after
$(eval $(call signoff_step,R15,masks,eco3-masks,,eco3-top eco3-top-133))
$(eval $(call signoff_step,R15,paths,eco3-path-table,,fill-timing-before fill-timing-eco3 fill-timing-before-133 fill-timing-eco3-133))

signoff-1.5:
	$(call signoff_run,R15)

# ------------------------------------------------------------------------------
# Release 1.6
# ------------------------------------------------------------------------------

# make signoff builds release 1.5's layouts of both grades from a clean
# checkout, as R15 builds them, makes ECO 4 on both grades' tops, and runs
# the sign-off command whole at release 1.6's four levels, release 1.4's
# lanes and ECO 4's tops, one run at a time. Each grade's own checks run
# beside those runs, and release 1.5's fill-aware flat timing of the same
# inputs gives the changed paths' slack before ECO 4.
.PHONY: signoff-1.5

# sources and builds
$(eval $(call signoff_step,R16,eco-src,eco-src,,))
$(eval $(call signoff_step,R16,eco2-cases,eco2-cases,,eco-src))
$(eval $(call signoff_step,R16,eco3-src,eco3-src,,eco2-cases))
$(eval $(call signoff_step,R16,lane-final,lane-final,,eco-src))
$(eval $(call signoff_step,R16,spare-lane,spare-lane,,eco-src))
$(eval $(call signoff_step,R16,spare-lane-133,spare-lane-133,,eco-src))
$(eval $(call signoff_step,R16,top-final,top-final,,lane-final))
$(eval $(call signoff_step,R16,spare-top,spare-top,,spare-lane top-final))
$(eval $(call signoff_step,R16,spare-top-133,spare-top-133,,spare-lane-133 top-final))
$(eval $(call signoff_step,R16,eco2-lane,fse_lane_eco2,,spare-lane eco2-cases))
$(eval $(call signoff_step,R16,eco2-top,fse_top_eco2,,spare-top eco2-lane))
$(eval $(call signoff_step,R16,eco2-lane-133,fse_lane_eco2_133,,spare-lane-133 eco2-cases))
$(eval $(call signoff_step,R16,eco2-top-133,fse_top_eco2_133,,spare-top-133 eco2-lane-133))
$(eval $(call signoff_step,R16,eco3-top,fse_top_eco3,,eco2-top eco3-src))
$(eval $(call signoff_step,R16,eco3-top-133,fse_top_eco3_133,,eco2-top-133 eco3-src))

$(eval $(call signoff_step,R16,eco4-src,eco4-src,,eco3-src))
$(eval $(call signoff_step,R16,eco4-unit,eco4-unit,,eco4-src))
$(eval $(call signoff_step,R16,eco4-top,fse_top_eco4,,eco3-top eco4-src))
$(eval $(call signoff_step,R16,eco4-top-133,fse_top_eco4_133,,eco3-top-133 eco4-src))

# sign-off runs, one after another
$(eval $(call signoff_step,R16,signoff-lane-eco2,signoff-lane-eco2,,eco2-lane))
$(eval $(call signoff_step,R16,signoff-top-eco4,signoff-top-eco4,,eco4-top signoff-lane-eco2))
$(eval $(call signoff_step,R16,signoff-lane-eco2-133,signoff-lane-eco2-133,,eco2-lane-133 signoff-top-eco4))
$(eval $(call signoff_step,R16,signoff-top-eco4-133,signoff-top-eco4-133,,eco4-top-133 signoff-lane-eco2-133))

# the 120 MHz grade's own checks
$(eval $(call signoff_step,R16,lane-pins-eco4,lane-pins,$(ECO4_READS),eco2-lane))
$(eval $(call signoff_step,R16,scan-shift-eco4,scan-shift,$(ECO4_READS),eco4-top))
$(eval $(call signoff_step,R16,xcheck-eco4,xcheck,$(ECO4_READS),eco4-src))
$(eval $(call signoff_step,R16,bist-netlist-eco4,bist-netlist,$(ECO4_READS),eco4-top))
$(eval $(call signoff_step,R16,fill-timing-before,eco4-before,,eco3-top eco4-top))
$(eval $(call signoff_step,R16,fill-timing-eco4,eco4-fill-timing,,eco4-top))
$(eval $(call signoff_step,R16,flat-timing-eco4,flat-timing,$(ECO4_READS),signoff-top-eco4))
$(eval $(call signoff_step,R16,boundary-timing-eco4,boundary-timing,$(ECO4_READS),signoff-top-eco4))
$(eval $(call signoff_step,R16,ir-budget-eco4,ir-budget,$(ECO4_READS),signoff-top-eco4))
$(eval $(call signoff_step,R16,power-ratio-eco4,power-ratio,$(ECO4_READS),signoff-top-eco4))
$(eval $(call signoff_step,R16,ir-maps-eco4,ir-maps,$(ECO4_READS),signoff-top-eco4))
$(eval $(call signoff_step,R16,handoff-eco4,handoff,$(ECO4_READS) HANDOFF_SPARES=1,signoff-top-eco4 bist-netlist-eco4 masks))
$(eval $(call signoff_step,R16,reset-clear-eco4,reset-clear,$(ECO4_READS),signoff-top-eco4))

# the 133 MHz grade's own checks
$(eval $(call signoff_step,R16,lane-pins-eco4-133,lane-pins,$(ECO4_133_READS),eco2-lane-133))
$(eval $(call signoff_step,R16,scan-shift-eco4-133,scan-shift,$(ECO4_133_READS),eco4-top-133))
$(eval $(call signoff_step,R16,bist-netlist-eco4-133,bist-netlist,$(ECO4_133_READS),eco4-top-133))
$(eval $(call signoff_step,R16,fill-timing-before-133,eco4-133-before,,eco3-top-133 eco4-top-133))
$(eval $(call signoff_step,R16,fill-timing-eco4-133,eco4-133-fill-timing,,eco4-top-133))
$(eval $(call signoff_step,R16,flat-timing-eco4-133,flat-timing,$(ECO4_133_READS),signoff-top-eco4-133))
$(eval $(call signoff_step,R16,boundary-timing-eco4-133,boundary-timing,$(ECO4_133_READS),signoff-top-eco4-133))
$(eval $(call signoff_step,R16,ir-budget-eco4-133,ir-budget,$(ECO4_133_READS),signoff-top-eco4-133))
$(eval $(call signoff_step,R16,power-ratio-eco4-133,power-ratio,$(ECO4_133_READS),signoff-top-eco4-133))
$(eval $(call signoff_step,R16,ir-maps-eco4-133,ir-maps,$(ECO4_133_READS),signoff-top-eco4-133))
$(eval $(call signoff_step,R16,handoff-eco4-133,handoff,$(ECO4_133_READS) HANDOFF_SPARES=1,signoff-top-eco4-133 bist-netlist-eco4-133 masks))
$(eval $(call signoff_step,R16,reset-clear-eco4-133,reset-clear,$(ECO4_133_READS),signoff-top-eco4-133))

# both grades' mask lists and the changed paths' slack before and after, and
# the clear check failing on release 1.5's top
$(eval $(call signoff_step,R16,masks,eco4-masks,,eco4-top eco4-top-133))
$(eval $(call signoff_step,R16,reset-clear-fault,reset-clear-fault,,eco3-top))
$(eval $(call signoff_step,R16,paths,eco4-path-table,,fill-timing-before fill-timing-eco4 fill-timing-before-133 fill-timing-eco4-133))

signoff:
	$(call signoff_run,R16)

# ------------------------------------------------------------------------------
# Release 1.3
# ------------------------------------------------------------------------------

# Release 1.3's whole run, R38's steps: release 1.3's layouts of both grades
# with spare cells, and release 1.1's lane, released top and changed top,
# whose pins the spare tops take and whose final DEFs the [frozen] tables
# read. The sign-off command runs whole at the four spare levels, one run at
# a time, and each grade's own checks run beside those runs.

# sources and builds
$(eval $(call signoff_step,R13,eco-src,eco-src,,))
$(eval $(call signoff_step,R13,lane-final,lane-final,,eco-src))
$(eval $(call signoff_step,R13,spare-lane,spare-lane,,eco-src))
$(eval $(call signoff_step,R13,spare-lane-133,spare-lane-133,,eco-src))
$(eval $(call signoff_step,R13,top-final,top-final,,lane-final))
$(eval $(call signoff_step,R13,eco,eco,,top-final))
$(eval $(call signoff_step,R13,spare-top,spare-top,,spare-lane top-final))
$(eval $(call signoff_step,R13,spare-top-133,spare-top-133,,spare-lane-133 top-final))

# sign-off runs, one after another
$(eval $(call signoff_step,R13,signoff-lane-spare,signoff-lane-spare,,spare-lane lane-final))
$(eval $(call signoff_step,R13,signoff-top-spare,signoff-top-spare,,spare-top eco signoff-lane-spare))
$(eval $(call signoff_step,R13,signoff-lane-spare-133,signoff-lane-spare-133,,spare-lane-133 signoff-top-spare))
$(eval $(call signoff_step,R13,signoff-top-spare-133,signoff-top-spare-133,,spare-top-133 signoff-lane-spare-133))

# the 120 MHz revision's own checks
$(eval $(call signoff_step,R13,floorplan-spare,spare-floorplan,,spare-top))
$(eval $(call signoff_step,R13,lane-pins-spare,lane-pins,$(SPARE_READS),spare-lane))
$(eval $(call signoff_step,R13,eco-unit,eco-unit,$(SPARE_READS),eco-src))
$(eval $(call signoff_step,R13,scan-shift-spare,scan-shift,$(SPARE_READS),spare-top))
$(eval $(call signoff_step,R13,xcheck-spare,xcheck,$(SPARE_READS),spare-top))
$(eval $(call signoff_step,R13,bist-netlist-spare,bist-netlist,$(SPARE_READS),spare-top))
$(eval $(call signoff_step,R13,fill-timing-spare,fill-timing,$(SPARE_READS),spare-top))
$(eval $(call signoff_step,R13,flat-timing-spare,flat-timing,$(SPARE_READS),signoff-top-spare))
$(eval $(call signoff_step,R13,boundary-timing-spare,boundary-timing,$(SPARE_READS),signoff-top-spare))
$(eval $(call signoff_step,R13,ir-budget-spare,ir-budget,$(SPARE_READS),signoff-top-spare))
$(eval $(call signoff_step,R13,power-ratio-spare,power-ratio,$(SPARE_READS),signoff-top-spare))
$(eval $(call signoff_step,R13,ir-maps-spare,ir-maps,$(SPARE_READS),signoff-top-spare))
$(eval $(call signoff_step,R13,handoff-spare,handoff,$(SPARE_READS) HANDOFF_SPARES=1,signoff-top-spare bist-netlist-spare))

# the 133 MHz revision's own checks
$(eval $(call signoff_step,R13,floorplan-spare-133,spare-floorplan-133,,spare-top-133))
$(eval $(call signoff_step,R13,lane-pins-spare-133,lane-pins,$(SPARE_133_READS),spare-lane-133))
$(eval $(call signoff_step,R13,scan-shift-spare-133,scan-shift,$(SPARE_133_READS),spare-top-133))
$(eval $(call signoff_step,R13,xcheck-spare-133,xcheck,$(SPARE_133_READS),spare-top-133))
$(eval $(call signoff_step,R13,bist-netlist-spare-133,bist-netlist,$(SPARE_133_READS),spare-top-133))
$(eval $(call signoff_step,R13,fill-timing-spare-133,fill-timing,$(SPARE_133_READS),spare-top-133))
$(eval $(call signoff_step,R13,flat-timing-spare-133,flat-timing,$(SPARE_133_READS),signoff-top-spare-133))
$(eval $(call signoff_step,R13,boundary-timing-spare-133,boundary-timing,$(SPARE_133_READS),signoff-top-spare-133))
$(eval $(call signoff_step,R13,ir-budget-spare-133,ir-budget,$(SPARE_133_READS),signoff-top-spare-133))
$(eval $(call signoff_step,R13,power-ratio-spare-133,power-ratio,$(SPARE_133_READS),signoff-top-spare-133))
$(eval $(call signoff_step,R13,ir-maps-spare-133,ir-maps,$(SPARE_133_READS),signoff-top-spare-133))
$(eval $(call signoff_step,R13,handoff-spare-133,handoff,$(SPARE_133_READS) HANDOFF_SPARES=1,signoff-top-spare-133 bist-netlist-spare-133))

signoff-1.3:
	$(call signoff_run,R13)

# ------------------------------------------------------------------------------
# Release 1.2
# ------------------------------------------------------------------------------

# Release 1.2's whole run, R34's steps: release 1.1's lane, released top
# and ECO 1, and the 133 MHz grade's lane and top, signed off at fse_lane,
# fse_top_eco1, fse_lane_133 and fse_top_133 with both grades' own checks.

# sources and builds
$(eval $(call signoff_step,R12,eco-src,eco-src,,))
$(eval $(call signoff_step,R12,lane-final,lane-final,,eco-src))
$(eval $(call signoff_step,R12,grade-lane,grade-lane,,eco-src))
$(eval $(call signoff_step,R12,top-final,top-final,,lane-final))
$(eval $(call signoff_step,R12,grade-top,grade-top,,grade-lane top-final))
$(eval $(call signoff_step,R12,eco,eco,,top-final))

# sign-off runs, one after another
$(eval $(call signoff_step,R12,signoff-lane,signoff-lane,,lane-final))
$(eval $(call signoff_step,R12,signoff-eco,signoff-eco,,eco signoff-lane))
$(eval $(call signoff_step,R12,signoff-lane-133,signoff-lane-133,,grade-lane signoff-eco))
$(eval $(call signoff_step,R12,signoff-top-133,signoff-top-133,,grade-top signoff-lane-133))

# release 1.1's own checks
$(eval $(call signoff_step,R12,lane-pins,lane-pins,$(SIGNOFF_READS),lane-final))
$(eval $(call signoff_step,R12,eco-unit,eco-unit,$(SIGNOFF_READS),eco))
$(eval $(call signoff_step,R12,scan-shift,scan-shift,$(SIGNOFF_READS),eco))
$(eval $(call signoff_step,R12,xcheck,xcheck,$(SIGNOFF_READS),eco))
$(eval $(call signoff_step,R12,bist-netlist,bist-netlist,$(SIGNOFF_READS),eco))
$(eval $(call signoff_step,R12,fill-timing,fill-timing,$(SIGNOFF_READS),eco))
$(eval $(call signoff_step,R12,flat-timing,flat-timing,$(SIGNOFF_READS),signoff-eco))
$(eval $(call signoff_step,R12,boundary-timing,boundary-timing,$(SIGNOFF_READS),signoff-eco))
$(eval $(call signoff_step,R12,ir-budget,ir-budget,$(SIGNOFF_READS),signoff-eco))
$(eval $(call signoff_step,R12,power-ratio,power-ratio,$(SIGNOFF_READS),signoff-eco))
$(eval $(call signoff_step,R12,ir-maps,ir-maps,$(SIGNOFF_READS),signoff-eco))
$(eval $(call signoff_step,R12,handoff,handoff,$(SIGNOFF_READS),signoff-eco bist-netlist))

# the 133 MHz grade's own checks
$(eval $(call signoff_step,R12,lane-pins-133,lane-pins,$(GRADE_READS),grade-lane))
$(eval $(call signoff_step,R12,scan-shift-133,scan-shift,$(GRADE_READS),grade-top))
$(eval $(call signoff_step,R12,xcheck-133,xcheck,$(GRADE_READS),grade-top))
$(eval $(call signoff_step,R12,bist-netlist-133,bist-netlist,$(GRADE_READS),grade-top))
$(eval $(call signoff_step,R12,fill-timing-133,fill-timing,$(GRADE_READS),grade-top))
$(eval $(call signoff_step,R12,flat-timing-133,flat-timing,$(GRADE_READS),signoff-top-133))
$(eval $(call signoff_step,R12,boundary-timing-133,boundary-timing,$(GRADE_READS),signoff-top-133))
$(eval $(call signoff_step,R12,ir-budget-133,ir-budget,$(GRADE_READS),signoff-top-133))
$(eval $(call signoff_step,R12,power-ratio-133,power-ratio,$(GRADE_READS),signoff-top-133))
$(eval $(call signoff_step,R12,ir-maps-133,ir-maps,$(GRADE_READS),signoff-top-133))
$(eval $(call signoff_step,R12,handoff-133,handoff,$(GRADE_READS),signoff-top-133 bist-netlist-133))

signoff-1.2:
	$(call signoff_run,R12)
