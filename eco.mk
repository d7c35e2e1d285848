# ==============================================================================
# eco.mk    ECO 1 on the released top, included by the Makefile
# ==============================================================================

# The ECO leaves rtl/, tb/, flow/ and constraints/ as they are, so that
# make still rebuilds the released top. Its RTL and bench changes are
# patches in eco/, applied to a copy under build/eco/src.

.PHONY: eco-src

ECO_BUILD     ?= build/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))

# bench runs that only the patched sources pass
ECO_BENCH_TESTS := $(strip $(shell cat eco/bench_tests 2>/dev/null))

eco-src: $(ECO_BUILD)/design.json

$(ECO_BUILD)/stamps/src: FORCE
	$(call stamp,$(wildcard rtl/* tb/*.sv tb/models/*) $(ECO_PATCHES) design.json scripts/eco_design.py,none,$(ECO_BENCH_TESTS))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@ $(ECO_BENCH_TESTS)
