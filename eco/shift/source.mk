# Patched sources of the output shift ECO

ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCH ?= eco/shift/output_shift.patch
ECO2_COPIED = rtl tb model tests design.json

.PHONY: eco2-source eco2-bench eco2-latency-check eco2-latency-check-fails

eco2-source: $(ECO2_DIR)/design.json

# Files of the copy, without the caches that test runs leave behind
eco2_files = find $(ECO2_COPIED) -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' | LC_ALL=C sort

# Sum the patch and every copied file, and touch the sum only when it changes
$(ECO2_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@test -f $(ECO2_PATCH) || { echo "eco2: the patch $(ECO2_PATCH) is missing"; exit 1; }
	@{ sha256sum $(ECO2_PATCH) eco/shift/source.mk && $(eco2_files) | xargs -d '\n' sha256sum; } > $@.new \
	    || { rm -f $@.new; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "eco2: the patch or the sources changed"; fi

# Copy the sources afresh and apply the patch
# A hunk that needs fuzz fails as a reject does. An offset is accepted, and
# patch prints it.
$(ECO2_DIR)/source.done: $(ECO2_DIR)/source.sum
	@rm -rf $@ $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@$(eco2_files) | xargs -d '\n' cp --parents -t $(ECO2_SRC)
	@echo "eco2: applying $(ECO2_PATCH) to $(ECO2_SRC)"
	@if ! patch -d $(ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO2_PATCH)) \
	        > $(ECO2_DIR)/patch.log 2>&1; then \
	    sed 's/^/eco2:   /' $(ECO2_DIR)/patch.log; \
	    echo "eco2: $(ECO2_PATCH) does not apply to the sources; the failed hunks are named above"; \
	    echo "eco2: rejected hunks are kept in $(ECO2_SRC) as *.rej"; \
	    exit 1; \
	fi
	@sed 's/^/eco2:   /' $(ECO2_DIR)/patch.log
	@grep -q '^patching file' $(ECO2_DIR)/patch.log \
	    || { echo "eco2: $(ECO2_PATCH) changes no file"; exit 1; }
	@touch $@

# Design description with the copy's paths, for the sign-off command
$(ECO2_DIR)/design.json: $(ECO2_DIR)/source.done eco/shift/design_copy.py
	python3 eco/shift/design_copy.py $(ECO2_SRC) $@

# Bench of the patched sources, no synthesis needed
ECO2_BENCH_OUT ?= build/signoff/eco2_bench
eco2-bench: $(ECO2_DIR)/design.json
	@grep -qx 'design = "$(ECO2_DIR)/design.json"' signoff/whitebeam_eco2.toml \
	    || { echo "eco2-bench: signoff/whitebeam_eco2.toml does not read $(ECO2_DIR)/design.json"; exit 1; }
	signoff run signoff/whitebeam_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO2_BENCH_OUT)

# Latency check and its failure test, each from the copy's own make file and
# slow formatter
# The bench runs from the copy's root, so the work folder must be absolute.
ECO2_LATENCY_DIR = $(abspath $(ECO2_DIR)/latency)
eco2-latency-check eco2-latency-check-fails: $(ECO2_DIR)/source.done
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tests/latency/latency.mk $(@:eco2-%=%) \
	    LATENCY_DIR=$(ECO2_LATENCY_DIR)

include tools/eco_shift.mk
