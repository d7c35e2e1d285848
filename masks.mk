# ==============================================================================
# masks.mk    Mask lists of the metal-only ECOs
# ==============================================================================

# Release 1.4 may change Metal1 to Metal4 and Via1 to Via3 alone. Each grade's
# chip GDS and lane GDS are compared with release 1.3's, layer by layer. The
# targets read the layouts that make eco2 and the spare builds leave, and
# never start those builds.

.PHONY: eco2-masks eco2-masks-120 eco2-masks-133 eco2-mask-faults

MASK_OUT      := build/eco2
MASK_PYTHON   ?= $(or $(PYTHON_EXE),python3)
MASK_LAYERS   := $(PLATFORM)/sg13g2.lyp

# ------------------------------------------------------------------------------
# Mask lists
# ------------------------------------------------------------------------------

# $(call mask_list,OLD,NEW,OUT,LABEL[,OLD_RELEASE,NEW_RELEASE]): one
# comparison into OUT.txt and OUT.json, between releases 1.3 and 1.4 unless
# named. A GDS older than its level's final DEF is from a build that has
# not finished, so it fails.
mask_list = \
	if [ -f $(2) ] && [ ! $(2) -nt $(dir $(2))final.def ]; then \
	    echo "FAIL mask list: $(2) is older than $(dir $(2))final.def"; failed=1; \
	else \
	    $(MASK_PYTHON) scripts/mask_list.py $(1) $(2) --layers $(MASK_LAYERS) \
	        --table $(3).txt --json $(3).json --label "$(4)" \
	        --old-name $(or $(5),1.3) --new-name $(or $(6),1.4) || failed=1; \
	fi;

# $(call mask_grade,GRADE,SUFFIX): the chip and the lane of one grade
mask_grade = \
	$(call mask_list,build/fse_top_spare$(2)/final.gds,build/fse_top_eco2$(2)/final.gds,$(MASK_OUT)/masks_$(1),merged chip GDS at $(1) MHz) \
	$(call mask_list,build/fse_lane_spare$(2)/final.gds,build/fse_lane_eco2$(2)/final.gds,$(MASK_OUT)/masks_lane_$(1),lane GDS at $(1) MHz)

eco2-masks:
	@mkdir -p $(MASK_OUT)
	@failed=0; $(call mask_grade,120,) $(call mask_grade,133,_133) test $$failed -eq 0

eco2-masks-120:
	@mkdir -p $(MASK_OUT)
	@failed=0; $(call mask_grade,120,) test $$failed -eq 0

eco2-masks-133:
	@mkdir -p $(MASK_OUT)
	@failed=0; $(call mask_grade,133,_133) test $$failed -eq 0

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Copies of the 120 MHz chip GDS of release 1.4 with a base shape, a Metal5
# shape and a lane cell moved must fail the mask list, and one with a Metal2
# shape moved must pass it. Release 1.3 compared with itself must show no
# change.
eco2-mask-faults:
	@mkdir -p $(MASK_OUT)/mask_faults
	@$(MASK_PYTHON) scripts/mask_faults.py --released build/fse_top_spare/final.gds --eco build/fse_top_eco2/final.gds \
	    --layers $(MASK_LAYERS) --out $(MASK_OUT)/mask_faults > $(MASK_OUT)/mask_faults.log 2>&1; \
	    status=$$?; cat $(MASK_OUT)/mask_faults.log; exit $$status

# ------------------------------------------------------------------------------
# ECO 3
# ------------------------------------------------------------------------------

# Release 1.5 changes the top alone, on Metal1 to Metal4 and Via1 to Via3.
# Each grade's chip GDS is compared with release 1.4's; the lanes' GDS are
# release 1.4's files.
.PHONY: eco3-masks

eco3-masks:
	@mkdir -p build/eco3
	@failed=0; \
	$(call mask_list,build/fse_top_eco2/final.gds,build/fse_top_eco3/final.gds,build/eco3/masks_120,merged chip GDS at 120 MHz,1.4,1.5) \
	$(call mask_list,build/fse_top_eco2_133/final.gds,build/fse_top_eco3_133/final.gds,build/eco3/masks_133,merged chip GDS at 133 MHz,1.4,1.5) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# ECO 4
# ------------------------------------------------------------------------------

# Release 1.6 changes the top alone, on Metal1 to Metal4 and Via1 to Via3.
# Each grade's chip GDS is compared with release 1.5's.
.PHONY: eco4-masks

eco4-masks:
	@mkdir -p build/eco4
	@failed=0; \
	$(call mask_list,build/fse_top_eco3/final.gds,build/fse_top_eco4/final.gds,build/eco4/masks_120,merged chip GDS at 120 MHz,1.5,1.6) \
	$(call mask_list,build/fse_top_eco3_133/final.gds,build/fse_top_eco4_133/final.gds,build/eco4/masks_133,merged chip GDS at 133 MHz,1.5,1.6) \
	test $$failed -eq 0
