# Patched sources of the empty marker ECO

ECO3_DIR ?= build/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES ?= eco/shift/output_shift.patch eco/marker/empty_marker.patch
ECO3_COPIED = rtl tb model tests design.json

.PHONY: eco3-source eco3-bench eco3-latency-check eco3-latency-check-fails eco3-bist-stuck eco3-cones-fails

eco3-source: $(ECO3_DIR)/design.json

# Files of the copy, without the caches that test runs leave behind
eco3_files = find $(ECO3_COPIED) -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' | LC_ALL=C sort

# Sum both patches and every copied file, and touch the sum only when it changes
$(ECO3_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@for patch in $(ECO3_PATCHES); do \
	    test -f $$patch || { echo "eco3: the patch $$patch is missing"; exit 1; }; \
	done
	@{ sha256sum $(ECO3_PATCHES) eco/marker/source.mk && $(eco3_files) | xargs -d '\n' sha256sum; } > $@.new \
	    || { rm -f $@.new; exit 1; }
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "eco3: a patch or the sources changed"; fi

# Copy the sources afresh and apply the patches in order
# A hunk that needs fuzz fails as a reject does. An offset is accepted, and
# patch prints it.
$(ECO3_DIR)/source.done: $(ECO3_DIR)/source.sum
	@rm -rf $@ $(ECO3_SRC) $(ECO3_DIR)/patch.log
	@mkdir -p $(ECO3_SRC)
	@$(eco3_files) | xargs -d '\n' cp --parents -t $(ECO3_SRC)
	@for patch in $(ECO3_PATCHES); do \
	    echo "eco3: applying $$patch to $(ECO3_SRC)"; \
	    if ! patch -d $(ECO3_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$(realpath $$patch) \
	            > $(ECO3_DIR)/patch.one.log 2>&1; then \
	        sed 's/^/eco3:   /' $(ECO3_DIR)/patch.one.log; \
	        echo "eco3: $$patch does not apply to the sources; the failed hunks are named above"; \
	        echo "eco3: rejected hunks are kept in $(ECO3_SRC) as *.rej"; \
	        exit 1; \
	    fi; \
	    sed 's/^/eco3:   /' $(ECO3_DIR)/patch.one.log; \
	    grep -q '^patching file' $(ECO3_DIR)/patch.one.log \
	        || { echo "eco3: $$patch changes no file"; exit 1; }; \
	    cat $(ECO3_DIR)/patch.one.log >> $(ECO3_DIR)/patch.log; \
	done
	@rm -f $(ECO3_DIR)/patch.one.log
	@touch $@

# Design description with the copy's paths, for the sign-off command
$(ECO3_DIR)/design.json: $(ECO3_DIR)/source.done eco/shift/design_copy.py
	python3 eco/shift/design_copy.py $(ECO3_SRC) $@

# Bench of the patched sources, no synthesis needed
ECO3_BENCH_OUT ?= build/signoff/eco3_bench
eco3-bench: $(ECO3_DIR)/design.json
	@grep -qx 'design = "$(ECO3_DIR)/design.json"' signoff/whitebeam_eco3.toml \
	    || { echo "eco3-bench: signoff/whitebeam_eco3.toml does not read $(ECO3_DIR)/design.json"; exit 1; }
	signoff run signoff/whitebeam_eco3.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO3_BENCH_OUT)

# Latency check and its failure test, each from the copy's own make file and
# slow formatter
# The bench runs from the copy's root, so the work folder must be absolute.
ECO3_LATENCY_DIR = $(abspath $(ECO3_DIR)/latency)
eco3-latency-check eco3-latency-check-fails: $(ECO3_DIR)/source.done
	$(MAKE) --no-print-directory -C $(ECO3_SRC) -f tests/latency/latency.mk $(@:eco3-%=%) \
	    LATENCY_DIR=$(ECO3_LATENCY_DIR)

# Self-test with stuck SRAM cells, on the patched RTL with the copy's own bench
eco3-bist-stuck: $(ECO3_DIR)/source.done
	python3 $(ECO3_SRC)/tests/bist_stuck/run.py --work $(abspath $(ECO3_DIR)/bist_stuck)

include tools/eco_marker.mk

# Spare list of release 1.3 and the table that puts the new registers on its
# spare flip-flops
ECO3_SPARES ?= $(ECO2_DIR)/spares.tsv
ECO3_PATCH_TABLE ?= eco/marker/patch.tsv
ECO3_FINAL_NETLIST ?= $(ECO3_DIR)/final.v
ECO3_CONES_BROKEN = $(ECO3_DIR)/broken

# Run the final comparison on one broken table, which must stop with the
# message that the shell variable expected holds
# $(call eco3_cones_fails,CASE)
eco3_cones_fails = python3 eco/shift/cones.py --old $(ECO3_SYNTH_NETLIST) --new $(ECO3_FINAL_NETLIST) $(CONE_FLAGS) \
        --spares $(ECO3_SPARES) --map $(ECO3_CONES_BROKEN)/$(1).tsv --expect-same 'spare_*' \
        > $(ECO3_CONES_BROKEN)/$(1).log 2>&1; \
    status=$$?; grep "FAIL" $(ECO3_CONES_BROKEN)/$(1).log; \
    if [ $$status = 0 ] || ! grep -qF "$$expected" $(ECO3_CONES_BROKEN)/$(1).log; then \
        echo "eco3-cones-fails: the comparison missed the broken table $(1)"; exit 1; \
    fi

# See the final comparison stop on a copy of the table that swaps the spare
# flip-flops of the first two new registers, and on one that puts the first
# new register on a spare NAND2
eco3-cones-fails: $(ECO3_SYNTH_NETLIST) $(ECO3_FINAL_NETLIST) $(ECO3_SPARES) $(ECO3_PATCH_TABLE)
	@mkdir -p $(ECO3_CONES_BROKEN)
	@awk -F'\t' '!/^#/ && $$5 != "register" && $$5 != "-" && !($$5 in spare) {spare[$$5] = $$1; print $$5 "\t" $$1}' \
	    $(ECO3_PATCH_TABLE) | head -2 > $(ECO3_CONES_BROKEN)/mapped.tsv
	@test "$$(wc -l < $(ECO3_CONES_BROKEN)/mapped.tsv)" = 2 \
	    || { echo "eco3-cones-fails: $(ECO3_PATCH_TABLE) maps fewer than two registers"; exit 1; }
	@{ read -r first first_spare; read -r second second_spare; } < $(ECO3_CONES_BROKEN)/mapped.tsv; \
	awk -F'\t' -v OFS='\t' -v first=$$first -v second=$$second \
	    '!/^#/ && $$5 == first {$$5 = second; print; next} !/^#/ && $$5 == second {$$5 = first} {print}' \
	    $(ECO3_PATCH_TABLE) > $(ECO3_CONES_BROKEN)/swapped.tsv; \
	echo "eco3-cones-fails: put $$first on $$second_spare and $$second on $$first_spare in a copy of the table"; \
	expected="differs at $$first"; \
	$(call eco3_cones_fails,swapped)
	@awk -F'\t' 'FNR > 1 && $$2 ~ /nand2/ {print $$1 "\t" $$2; exit}' $(ECO3_SPARES) > $(ECO3_CONES_BROKEN)/nand.tsv
	@test -s $(ECO3_CONES_BROKEN)/nand.tsv || { echo "eco3-cones-fails: no spare NAND2 in $(ECO3_SPARES)"; exit 1; }
	@read -r register spare < $(ECO3_CONES_BROKEN)/mapped.tsv; read -r nand master < $(ECO3_CONES_BROKEN)/nand.tsv; \
	awk -F'\t' -v OFS='\t' -v spare=$$spare -v nand=$$nand -v master=$$master \
	    '!/^#/ && $$1 == spare {$$1 = nand; $$2 = master} {print}' \
	    $(ECO3_PATCH_TABLE) > $(ECO3_CONES_BROKEN)/nand2.tsv; \
	echo "eco3-cones-fails: put $$register on $$nand instead of $$spare in a copy of the table"; \
	expected="register $$register is mapped to $$nand, which is $$master and no flip-flop"; \
	$(call eco3_cones_fails,nand2)
	@echo "eco3-cones-fails: the comparison stopped on both broken tables, as it must"
