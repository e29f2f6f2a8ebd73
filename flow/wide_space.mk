# TopMetal2 space beside wide lines, the kit's recommended rule TM2.bR, which
# the kit's own deck does not find (scripts/check_wide_space.py says why)

WIDE_SPACE_GDS ?= $(LAYOUT_DIR)/whitebeam.gds
WIDE_SPACE_DIR ?= $(LAYOUT_DIR)/wide_space
WIDE_SPACE_TOP ?= whitebeam
WIDE_SPACE_FAILS_DIR ?= build/wide_space_fails
wide_space = $(PYTHON_EXE) scripts/check_wide_space.py --top $(WIDE_SPACE_TOP)

.PHONY: wide-space wide-space-fails

wide-space: $(WIDE_SPACE_GDS)
	@mkdir -p $(WIDE_SPACE_DIR)
	$(wide_space) $(WIDE_SPACE_GDS) | tee $(WIDE_SPACE_DIR)/summary.txt; exit $${PIPESTATUS[0]}

# See the check fail on two 10 um lines 2 um apart, as release 1.1's core
# rings stand, and on a GDS without the top cell and a missing one; and pass
# on the same lines 5 um apart, as release 1.6's and the grade's stand
wide-space-fails:
	@mkdir -p $(WIDE_SPACE_FAILS_DIR)
	@$(PYTHON_EXE) scripts/wide_space_sample.py --top $(WIDE_SPACE_TOP) --space 2 $(WIDE_SPACE_FAILS_DIR)/close.gds
	@$(PYTHON_EXE) scripts/wide_space_sample.py --top other --space 2 $(WIDE_SPACE_FAILS_DIR)/other_top.gds
	@$(PYTHON_EXE) scripts/wide_space_sample.py --top $(WIDE_SPACE_TOP) --space 5 $(WIDE_SPACE_FAILS_DIR)/apart.gds
	@rm -f $(WIDE_SPACE_FAILS_DIR)/missing.gds
	@for bad in close other_top missing; do \
	    if $(wide_space) $(WIDE_SPACE_FAILS_DIR)/$$bad.gds > $(WIDE_SPACE_FAILS_DIR)/$$bad.txt 2>&1; then \
	        cat $(WIDE_SPACE_FAILS_DIR)/$$bad.txt; echo "wide-space-fails: the check passed $$bad.gds"; exit 1; \
	    fi; \
	    grep "FAIL" $(WIDE_SPACE_FAILS_DIR)/$$bad.txt | head -2; \
	done
	@grep -qF "FAIL rule/TM2.bR at (100.00, 11.00), space 2.00 um" $(WIDE_SPACE_FAILS_DIR)/close.txt \
	    || { echo "wide-space-fails: the check missed the 2 um space"; exit 1; }
	@$(wide_space) $(WIDE_SPACE_FAILS_DIR)/apart.gds > $(WIDE_SPACE_FAILS_DIR)/apart.txt 2>&1 \
	    || { cat $(WIDE_SPACE_FAILS_DIR)/apart.txt; echo "wide-space-fails: the check failed the lines 5 um apart"; exit 1; }
	@tail -1 $(WIDE_SPACE_FAILS_DIR)/apart.txt
	@echo "wide-space-fails: the check failed on every broken input and passed the lines 5 um apart, as it must"
