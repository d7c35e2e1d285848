# ==============================================================================
# ci.mk    Checks run on every landing
# ==============================================================================

CI_BUILD   := build/ci
CI_THREADS := 8
CI_CHECKS  := lock,design,bench,coverage,mutants
CI_ECO_CHECKS := lock,design,bench
CI_STEPS   := ci-model ci-lane-function ci-top-function ci-eco-function ci-lane-flow ci-lane-equiv ci-lane-early ci-top-early ci-lane-floorplan

.PHONY: ci $(CI_STEPS)

# Every step runs whatever the one before it gave, and the last line counts
# them. A step that fails fails the whole target.
ci:
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "$$step: $$result in $$(($$(date +%s) - start)) s"; \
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
