# ==============================================================================
# ci.mk    Checks run on every landing
# ==============================================================================

CI_BUILD   := build/ci
CI_LOGS    := $(CI_BUILD)/steps
CI_CHECKS  := lock,design,bench,coverage,mutants
CI_ECO_CHECKS := lock,design,bench
CI_STEPS   := ci-model ci-lane-function ci-top-function ci-eco-function ci-lane-flow ci-lane-equiv ci-lane-early ci-top-early ci-lane-floorplan \
              ci-grade-lane-function ci-grade-top-function ci-grade-lane-flow ci-grade-lane-equiv ci-grade-lane-early \
              ci-grade-top-early ci-grade-lane-floorplan

.PHONY: ci $(CI_STEPS)

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The groups run side by side, and each runs its steps one after another.
# The top's function checks are the longest step and set the time, so they
# have a group of their own at normal priority. The other two groups run at
# a lower priority, so that they take only the cores that the top's group
# leaves idle, since one sign-off run at eight threads was seen to keep up
# to 12 cores busy. The lane flow and the steps that read its placement
# share a group, so that nothing else builds the lane meanwhile, and the
# top's synthesis is built there too.
CI_GROUP_TOP  := ci-top-function
CI_GROUP_LANE := ci-lane-function ci-grade-lane-function ci-grade-top-function
CI_GROUP_REST := ci-model ci-eco-function ci-lane-flow ci-lane-equiv ci-lane-early ci-top-early ci-lane-floorplan \
                 ci-grade-lane-flow ci-grade-lane-equiv ci-grade-lane-early ci-grade-top-early ci-grade-lane-floorplan
CI_NICE       := 10

ifneq ($(sort $(CI_STEPS)),$(sort $(CI_GROUP_TOP) $(CI_GROUP_LANE) $(CI_GROUP_REST)))
$(error ci.mk: the groups do not hold exactly the steps of CI_STEPS)
endif

# sign-off threads
CI_THREADS := 7
ci-top-function: CI_THREADS := 8

# Each step writes its output and its result line to files of its own, and
# these are printed in the order of CI_STEPS once every group has ended. A
# step that failed, or left no result, fails the whole target. The patched
# copy of the sources, which steps of two groups read, is written first.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory eco-src > $(CI_LOGS)/eco-src.log 2>&1 || { cat $(CI_LOGS)/eco-src.log; exit 1; }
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

ci-lane-function:
	$(call signoff_partial,$(CI_BUILD)/lane_function,signoff/fse_lane.toml --only $(CI_CHECKS))

ci-top-function:
	$(call signoff_partial,$(CI_BUILD)/top_function,signoff/fse_top.toml --only $(CI_CHECKS))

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
