# ==============================================================================
# ci.mk    Checks run on every landing
# ==============================================================================

CI_BUILD   := build/ci
CI_LOGS    := $(CI_BUILD)/steps
CI_CHECKS  := lock,design,bench,coverage,mutants
CI_ECO_CHECKS := lock,design,bench
CI_STEPS   := ci-model ci-eco4-unit ci-eco4-top-function ci-eco4-133-top-function ci-eco4-top-early ci-eco4-133-top-early \
              ci-eco3-unit ci-eco3-top-function ci-eco3-133-top-function ci-eco3-top-early ci-eco3-133-top-early \
              ci-eco2-lane-function ci-eco2-top-function ci-eco2-133-lane-function ci-eco2-133-top-function \
              ci-eco2-lane-cones ci-eco2-lane-early ci-eco2-top-early ci-eco2-133-lane-early ci-eco2-133-top-early \
              ci-spare-lane-function ci-spare-top-function ci-spare-133-lane-function ci-spare-133-top-function \
              ci-spare-lane-flow ci-spare-lane-equiv ci-spare-lane-floorplan ci-spare-lane-early ci-spare-top-early \
              ci-spare-133-lane-early ci-spare-133-top-early \
              ci-lane-function ci-top-function ci-eco-function ci-lane-flow ci-lane-equiv ci-lane-early ci-top-early ci-lane-floorplan \
              ci-grade-lane-function ci-grade-top-function ci-grade-lane-flow ci-grade-lane-equiv ci-grade-lane-early \
              ci-grade-top-early ci-grade-lane-floorplan

.PHONY: ci $(CI_STEPS)

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The groups run side by side, and each runs its steps one after another.
# Release 1.6's top function checks, with coverage and mutants, are the
# longest step, so they lead a group at normal priority, followed by the
# other tops' function checks. The lanes' function checks, with release
# 1.4's coverage and mutants, take a group of their own, and the flows of
# releases 1.1 and 1.2, which are short, share theirs with the function
# checks that balance the groups (R51). The other groups run at a lower
# priority, so that they take only the cores that the top's group leaves
# idle, since one sign-off run at eight threads was seen to keep up to 12
# cores busy. Each flow and the steps that read its placement share a group,
# so that nothing else builds that folder meanwhile.
CI_GROUP_TOP  := ci-eco4-top-function ci-eco3-top-function ci-top-function ci-eco-function \
                 ci-eco2-top-function ci-eco2-133-top-function ci-spare-top-function ci-spare-133-top-function
CI_GROUP_LANE := ci-eco2-lane-function ci-eco2-133-lane-function \
                 ci-spare-lane-function ci-spare-133-lane-function ci-lane-function
CI_GROUP_SPARE := ci-model ci-eco4-unit ci-eco4-top-early ci-eco4-133-top-early ci-eco3-top-early ci-eco3-133-top-early \
                 ci-spare-lane-flow ci-spare-lane-equiv ci-spare-lane-floorplan ci-spare-lane-early \
                 ci-eco2-lane-cones ci-eco2-lane-early ci-eco2-top-early ci-eco2-133-lane-early ci-eco2-133-top-early \
                 ci-spare-top-early ci-spare-133-lane-early ci-spare-133-top-early
CI_GROUP_REST := ci-lane-flow ci-lane-equiv ci-lane-early ci-top-early ci-lane-floorplan \
                 ci-grade-lane-flow ci-grade-lane-equiv ci-grade-lane-early ci-grade-top-early ci-grade-lane-floorplan \
                 ci-eco4-133-top-function ci-eco3-133-top-function ci-eco3-unit ci-grade-lane-function ci-grade-top-function
CI_NICE       := 10

ifneq ($(sort $(CI_STEPS)),$(sort $(CI_GROUP_TOP) $(CI_GROUP_LANE) $(CI_GROUP_SPARE) $(CI_GROUP_REST)))
$(error ci.mk: the groups do not hold exactly the steps of CI_STEPS)
endif

# sign-off threads
CI_THREADS := 7
ci-eco4-top-function: CI_THREADS := 8

# Each step writes its output and its result line to files of its own, and
# these are printed in the order of CI_STEPS once every group has ended. A
# step that failed, or left no result, fails the whole target. The patched
# copies of the sources and ECO 2's cases, which steps of several groups
# read, are written first.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory eco-src eco2-cases eco3-src eco4-src > $(CI_LOGS)/eco-src.log 2>&1 || { cat $(CI_LOGS)/eco-src.log; exit 1; }
	@run_group() { \
	    niceness=$$1; shift; \
	    for step in "$$@"; do \
	        start=$$(date +%s); \
	        if nice -n $$niceness $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	        echo "$$step: $$result in $$(($$(date +%s) - start)) s" > $(CI_LOGS)/$$step.result; \
	    done; \
	}; \
	run_group 0 $(CI_GROUP_TOP) & \
	run_group $(CI_NICE) $(CI_GROUP_LANE) & \
	run_group $(CI_NICE) $(CI_GROUP_SPARE) & \
	run_group $(CI_NICE) $(CI_GROUP_REST) & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    cat $(CI_LOGS)/$$step.log 2>/dev/null; \
	    line=$$(cat $(CI_LOGS)/$$step.result 2>/dev/null); \
	    case "$$line" in \
	        "$$step: passed in "*) passed=$$((passed + 1)) ;; \
	        "") line="$$step: FAILED, no result"; failed=$$((failed + 1)) ;; \
	        *) failed=$$((failed + 1)) ;; \
	    esac; \
	    echo "$$line"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

# $(call signoff_partial,OUT,ARGUMENTS): the command must exit 0 with a
# verdict of SIGNOFF PARTIAL that lists nothing failed. Each run has its own
# folder, which the command empties first.
define signoff_partial
	@mkdir -p $(CI_BUILD)
	@status=0; signoff run $(2) -j $(CI_THREADS) --out $(1) > $(1).log 2>&1 || status=$$?; \
	cat $(1).log; \
	verdict=$$(tail -n 1 $(1).log); \
	case "$$verdict" in "SIGNOFF PARTIAL"*) ;; *) echo "$@: the verdict is not SIGNOFF PARTIAL"; exit 1 ;; esac; \
	case "$$verdict" in *failed*) echo "$@: a check failed"; exit 1 ;; esac; \
	test $$status -eq 0 || { echo "$@: sign-off exited with $$status"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# A bare unittest run from the root finds no tests, since model/ is no
# package, so the folder is named.
ci-model:
	python3 -m unittest discover model

# Releases 1.1 and 1.3 share the lane's RTL and the top's patched RTL and
# bench, so coverage and mutants run once, on release 1.3's configurations,
# and release 1.1's and 1.0's configurations run the lock, design and bench.
ci-lane-function:
	$(call signoff_partial,$(CI_BUILD)/lane_function,signoff/fse_lane.toml --only $(CI_ECO_CHECKS))

ci-top-function:
	$(call signoff_partial,$(CI_BUILD)/top_function,signoff/fse_top.toml --only $(CI_ECO_CHECKS))

# ECO 1's patches are applied to a copy of the sources, and its own
# configuration's bench runs on the patched RTL.
ci-eco-function: eco-src
	$(call signoff_partial,$(CI_BUILD)/eco_function,signoff/fse_top_eco1.toml --only $(CI_ECO_CHECKS))

# Placement includes global placement, its checks and the scan stitch.
ci-lane-flow: lane-place

# The placed netlist with its scan chains against the RTL
ci-lane-equiv:
	tools/equiv_lane.sh $(LANE_BUILD) $(CI_BUILD)/equiv_lane

ci-lane-early:
	$(call signoff_partial,$(CI_BUILD)/lane_early,signoff/fse_lane.toml --early $(LANE_BUILD)/place.def)

ci-top-early: top-synth
	$(call signoff_partial,$(CI_BUILD)/top_early,signoff/fse_top.toml --early $(TOP_BUILD)/synth.v)

ci-lane-floorplan:
	python3 scripts/check_floorplan.py --level lane --def $(LANE_BUILD)/place.def

# ------------------------------------------------------------------------------
# Steps of the 133 MHz grade
# ------------------------------------------------------------------------------

# The grade shares the RTL and bench of release 1.1's changed top, so its
# coverage and mutants are those of release 1.1's configurations above, and
# CI runs only its lock, design and bench checks, at the grade's period.
ci-grade-lane-function: eco-src
	$(call signoff_partial,$(CI_BUILD)/grade_lane_function,signoff/fse_lane_133.toml --only $(CI_ECO_CHECKS))

ci-grade-top-function: eco-src
	$(call signoff_partial,$(CI_BUILD)/grade_top_function,signoff/fse_top_133.toml --only $(CI_ECO_CHECKS))

ci-grade-lane-flow:
	$(MAKE) --no-print-directory grade-run TARGETS=lane-place

ci-grade-lane-equiv:
	tools/equiv_lane.sh $(GRADE_LANE_BUILD) $(CI_BUILD)/equiv_grade_lane

ci-grade-lane-early:
	$(call signoff_partial,$(CI_BUILD)/grade_lane_early,signoff/fse_lane_133.toml --early $(GRADE_LANE_BUILD)/place.def)

ci-grade-top-early: eco-src
	$(MAKE) --no-print-directory grade-run TARGETS=top-synth
	$(call signoff_partial,$(CI_BUILD)/grade_top_early,signoff/fse_top_133.toml --early $(GRADE_TOP_BUILD)/synth.v)

ci-grade-lane-floorplan:
	python3 scripts/check_floorplan.py --level lane --def $(GRADE_LANE_BUILD)/place.def

# ------------------------------------------------------------------------------
# Steps of release 1.3
# ------------------------------------------------------------------------------

# Release 1.3's coverage and mutants were signed off by R38, and ECO 2's RTL
# and bench differ from them, so CI runs them on ECO 2's configurations and
# keeps release 1.3's lock, design and bench.
ci-spare-lane-function: eco-src
	$(call signoff_partial,$(CI_BUILD)/spare_lane_function,signoff/fse_lane_spare.toml --only $(CI_ECO_CHECKS))

ci-spare-top-function: eco-src
	$(call signoff_partial,$(CI_BUILD)/spare_top_function,signoff/fse_top_spare.toml --only $(CI_ECO_CHECKS))

ci-spare-133-lane-function: eco-src
	$(call signoff_partial,$(CI_BUILD)/spare_133_lane_function,signoff/fse_lane_spare_133.toml --only $(CI_ECO_CHECKS))

ci-spare-133-top-function: eco-src
	$(call signoff_partial,$(CI_BUILD)/spare_133_top_function,signoff/fse_top_spare_133.toml --only $(CI_ECO_CHECKS))

# Placement includes the spare stage, global placement with its checks and
# the scan stitch.
ci-spare-lane-flow:
	$(MAKE) --no-print-directory spare-run TARGETS=lane-place

ci-spare-lane-equiv:
	tools/equiv_lane.sh $(SPARE_LANE_BUILD) $(CI_BUILD)/equiv_spare_lane

ci-spare-lane-floorplan:
	python3 scripts/check_floorplan.py --spares --level lane --def $(SPARE_LANE_BUILD)/place.def

ci-spare-lane-early:
	$(call signoff_partial,$(CI_BUILD)/spare_lane_early,signoff/fse_lane_spare.toml --early $(SPARE_LANE_BUILD)/place.def)

# The other spare levels are judged early on their synthesized netlists.
ci-spare-top-early: eco-src
	$(MAKE) --no-print-directory spare-run TARGETS=top-synth
	$(call signoff_partial,$(CI_BUILD)/spare_top_early,signoff/fse_top_spare.toml --early $(SPARE_TOP_BUILD)/synth.v)

ci-spare-133-lane-early:
	$(MAKE) --no-print-directory spare-133-run TARGETS=lane-synth
	$(call signoff_partial,$(CI_BUILD)/spare_133_lane_early,signoff/fse_lane_spare_133.toml --early $(SPARE_LANE_133_BUILD)/synth.v)

ci-spare-133-top-early: eco-src
	$(MAKE) --no-print-directory spare-133-run TARGETS=top-synth
	$(call signoff_partial,$(CI_BUILD)/spare_133_top_early,signoff/fse_top_spare_133.toml --early $(SPARE_TOP_133_BUILD)/synth.v)

# ------------------------------------------------------------------------------
# Steps of release 1.4
# ------------------------------------------------------------------------------

# ECO 2's sources and cases are written by the steps that read them. The
# lane's coverage and mutants run once, at 120 MHz. Release 1.4's top was
# signed off by R42, and ECO 3's top RTL differs from it, so its coverage
# and mutants run on ECO 3's configuration below.
ci-eco2-lane-function: eco2-cases
	$(call signoff_partial,$(CI_BUILD)/eco2_lane_function,signoff/fse_lane_eco2.toml --only $(CI_CHECKS))

ci-eco2-top-function: eco2-cases
	$(call signoff_partial,$(CI_BUILD)/eco2_top_function,signoff/fse_top_eco2.toml --only $(CI_ECO_CHECKS))

ci-eco2-133-lane-function: eco2-cases
	$(call signoff_partial,$(CI_BUILD)/eco2_133_lane_function,signoff/fse_lane_eco2_133.toml --only $(CI_ECO_CHECKS))

ci-eco2-133-top-function: eco2-cases
	$(call signoff_partial,$(CI_BUILD)/eco2_133_top_function,signoff/fse_top_eco2_133.toml --only $(CI_ECO_CHECKS))

# The ECO's cone search and spare choice, on the spare lane that CI places
# and its netlist, against ECO 2's synthesis.
ci-eco2-lane-cones: build/fse_lane_eco2/synth.v
	ECO2_PLACED=$(SPARE_LANE_BUILD) $(call layout,$(CI_BUILD)/eco2_placed.log,$(ECO2_FLOW)/placed.tcl)
	python3 scripts/eco2_cones.py $(SPARE_LANE_BUILD)/place.v $(SPARE_LANE_BUILD)/synth.v build/fse_lane_eco2/synth.v \
	    --def $(SPARE_LANE_BUILD)/place.def --liberty $(ECO2_LIBERTY) $(foreach lef,$(ECO2_LANE_LEFS),--lef $(lef)) \
	    --edits $(CI_BUILD)/eco2_edits.tsv --report $(CI_BUILD)/eco2_cones.json

# The ECO levels start from routed layouts, which CI does not build, so
# they are judged early on ECO 2's synthesized netlists.
ci-eco2-lane-early: build/fse_lane_eco2/synth.v
	$(call signoff_partial,$(CI_BUILD)/eco2_lane_early,signoff/fse_lane_eco2.toml --early build/fse_lane_eco2/synth.v)

ci-eco2-top-early: build/fse_top_eco2/synth.v
	$(call signoff_partial,$(CI_BUILD)/eco2_top_early,signoff/fse_top_eco2.toml --early build/fse_top_eco2/synth.v)

ci-eco2-133-lane-early: build/fse_lane_eco2_133/synth.v
	$(call signoff_partial,$(CI_BUILD)/eco2_133_lane_early,signoff/fse_lane_eco2_133.toml --early build/fse_lane_eco2_133/synth.v)

ci-eco2-133-top-early: build/fse_top_eco2_133/synth.v
	$(call signoff_partial,$(CI_BUILD)/eco2_133_top_early,signoff/fse_top_eco2_133.toml --early build/fse_top_eco2_133/synth.v)

# ------------------------------------------------------------------------------
# Steps of release 1.5
# ------------------------------------------------------------------------------

# ECO 3 changes the top alone. Release 1.6's coverage and mutants run in
# place of its own, as ECO 4 changes only the bridge's request toggle.
ci-eco3-top-function: eco3-src eco2-cases
	$(call signoff_partial,$(CI_BUILD)/eco3_top_function,signoff/fse_top_eco3.toml --only $(CI_ECO_CHECKS))

ci-eco3-133-top-function: eco3-src eco2-cases
	$(call signoff_partial,$(CI_BUILD)/eco3_133_top_function,signoff/fse_top_eco3_133.toml --only $(CI_ECO_CHECKS))


# The unit benches of the reset crossings, on ECO 3's and release 1.4's RTL
ci-eco3-unit: eco3-src
	@$(MAKE) --no-print-directory eco3-unit

# The ECO levels start from routed layouts, which CI does not build, so
# they are judged early on ECO 3's synthesized netlists.
ci-eco3-top-early: build/fse_top_eco3/synth.v
	$(call signoff_partial,$(CI_BUILD)/eco3_top_early,signoff/fse_top_eco3.toml --early build/fse_top_eco3/synth.v)

ci-eco3-133-top-early: build/fse_top_eco3_133/synth.v
	$(call signoff_partial,$(CI_BUILD)/eco3_133_top_early,signoff/fse_top_eco3_133.toml --early build/fse_top_eco3_133/synth.v)

# ------------------------------------------------------------------------------
# Steps of release 1.6
# ------------------------------------------------------------------------------

# ECO 4 changes the top alone. Its coverage and mutants run at 120 MHz.
ci-eco4-top-function: eco4-src eco2-cases
	$(call signoff_partial,$(CI_BUILD)/eco4_top_function,signoff/fse_top_eco4.toml --only $(CI_CHECKS))

ci-eco4-133-top-function: eco4-src eco2-cases
	$(call signoff_partial,$(CI_BUILD)/eco4_133_top_function,signoff/fse_top_eco4_133.toml --only $(CI_ECO_CHECKS))

# The unit benches of the reset crossings on ECO 4's RTL, and the main
# bench's short core resets on release 1.5's and ECO 4's RTL
ci-eco4-unit: eco4-src eco2-cases
	@$(MAKE) --no-print-directory eco4-unit

# judged early on ECO 4's synthesized netlists
ci-eco4-top-early: build/fse_top_eco4/synth.v
	$(call signoff_partial,$(CI_BUILD)/eco4_top_early,signoff/fse_top_eco4.toml --early build/fse_top_eco4/synth.v)

ci-eco4-133-top-early: build/fse_top_eco4_133/synth.v
	$(call signoff_partial,$(CI_BUILD)/eco4_133_top_early,signoff/fse_top_eco4_133.toml --early build/fse_top_eco4_133/synth.v)
