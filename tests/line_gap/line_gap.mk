# Back-to-back lines with table writes

LINE_GAP_DIR ?= build/line_gap

.PHONY: line-gap-check line-gap-check-fails

line-gap-check:
	python3 tests/line_gap/run.py --work $(LINE_GAP_DIR)/check

# A design that loses frames at these boundaries must fail the check and count
# the idle frames
line-gap-check-fails:
	@mkdir -p $(LINE_GAP_DIR)/fails
	@python3 tests/line_gap/run.py --work $(LINE_GAP_DIR)/fails > $(LINE_GAP_DIR)/fails/run.log 2>&1; \
	status=$$?; grep "FAIL\|FIGURE\|idle frame" $(LINE_GAP_DIR)/fails/run.log; \
	if [ $$status = 0 ] || ! grep -qE "samples and [1-9][0-9]* idle frames between" $(LINE_GAP_DIR)/fails/run.log; then \
	    echo "line-gap-check-fails: the check did not fail with idle frames"; exit 1; \
	fi
	@echo "line-gap-check-fails: the check failed with idle frames, as it must"
