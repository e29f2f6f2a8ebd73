# Whitebeam build

SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := synth
.PHONY: synth equivalence early

# Apodization multipliers, chosen from the first synthesis
MULTIPLIERS ?= 16

include tools/synthesis.mk
-include flow/layout.mk
-include tools/layout.mk
-include flow/route.mk
-include eco/eco.mk
-include eco/shift/source.mk
-include eco/shift/layout.mk
-include eco/marker/source.mk
-include eco/marker/layout.mk
-include f115/source.mk
-include f115/layout.mk
-include f130/source.mk
-include f130/layout.mk
-include f130/bench.mk
-include flow/handoff.mk
-include flow/handoff_checks.mk
-include flow/antenna.mk
-include flow/wide_space.mk
-include flow/congestion.mk
-include tests/activity/activity.mk
-include tests/latency/latency.mk
-include tests/line_gap/line_gap.mk

synth: $(SYNTH_NETLIST)

equivalence: equivalence-run

# Early sign-off on the placed layout, or on the netlist before there is one
EARLY_INPUT ?= $(firstword $(wildcard build/layout/8_detail_place.def) $(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run signoff/whitebeam.toml --early $(EARLY_INPUT)
-include tools/simulation.mk

.PHONY: model-tests case-check function-checks bist-stuck ci

# Reference model and generated cases
model-tests:
	python3 -m pytest -q tests/model

case-check:
	python3 tests/generate_cases.py --check

# Bench, coverage and mutants in the sign-off command
SIGNOFF_JOBS ?= 8
function-checks:
	signoff run signoff/whitebeam.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Self-test with stuck SRAM cells, outside the sign-off bench
bist-stuck:
	python3 tests/bist_stuck/run.py

# No control output unknown after reset, in the RTL and both netlists
.PHONY: xcheck scan-test
xcheck: $(SYNTH_NETLIST) $(EQ_LAYOUT_NETLIST)
	python3 tests/xcheck/run.py --netlist $(SYNTH_NETLIST)
	python3 tests/xcheck/run.py --no-rtl --netlist $(EQ_LAYOUT_NETLIST) --work build/tb/xcheck_layout

# Table SRAM inputs: the registers behind the enables are cleared
# asynchronously, and those behind every other input have no reset
# Releases 1.6 and 1.5 run the check on their netlists.
SRAM_INPUTS_FLAGS = $(addprefix --lib ,$(CONE_LIBS)) $(addprefix --physical ,$(PAD_RING_CELLS))
SRAM_INPUTS_BROKEN = build/sram_inputs
sram_inputs = python3 scripts/check_sram_inputs.py --netlist $(1) $(SRAM_INPUTS_FLAGS)
.PHONY: sram-inputs-fails

# Run the check on a netlist that breaks the rule, and pass only if it fails
# and names each register group with its fault (underscores stand for spaces)
define sram_inputs_broken
	@mkdir -p $(SRAM_INPUTS_BROKEN)
	@echo "sram-inputs-fails: checking the netlist $(2) of $(1)"
	@if $(call sram_inputs,$(2)) > $(SRAM_INPUTS_BROKEN)/$(1).log 2>&1; then \
	    cat $(SRAM_INPUTS_BROKEN)/$(1).log; \
	    echo "sram-inputs-fails: the check passed $(1)"; exit 1; \
	fi
	@tail -2 $(SRAM_INPUTS_BROKEN)/$(1).log
	@for fault in $(3); do \
	    register=$${fault%%:*}; reason=$$(echo "$${fault#*:}" | tr _ ' '); \
	    named=$$(grep -cE "FAIL, \S*\.$$register(\[[0-9]+\])?\\$$\S* .*$$reason" $(SRAM_INPUTS_BROKEN)/$(1).log); \
	    test "$$named" -gt 0 || { echo "sram-inputs-fails: the check did not name $$register ($$reason)"; exit 1; }; \
	    echo "sram-inputs-fails: named $$named $$register registers ($$reason)"; \
	done
endef

# Release 1.1 clears its address and write data registers asynchronously.
# Release 1.6's sources before the table port was mended reset the address
# synchronously and leave the enables without an asynchronous clear.
sram-inputs-fails: $(SYNTH_NETLIST) f115-before-synth
	$(call sram_inputs_broken,release_1.1,$(SYNTH_NETLIST),\
	    table_address:asynchronous_clear_[A-Z] table_write_data:asynchronous_clear_[A-Z])
	$(call sram_inputs_broken,release_1.6_before,$(F115_BEFORE_NETLIST),\
	    table_address:synchronous_reset_from table_enable:no_asynchronous_clear \
	    table_write:no_asynchronous_clear)
	@echo "sram-inputs-fails: the check failed on both netlists and named the table registers, as it must"

# Shift through every chain of the placed netlist
scan-test: $(EQ_LAYOUT_NETLIST)
	python3 tests/scan/run.py --netlist $(EQ_LAYOUT_NETLIST) --chains build/layout/scan_chains.tsv

# Checks of every landing, counted by scripts/run_checks.sh
CI_CHECKS = model-tests case-check function-checks synth layout check-floorplan-fails \
    equivalence equivalence-scan early bist-stuck xcheck scan-test sram-inputs-fails eco2-bench \
    eco3-bench f115-bench f115-model-tests f115-case-check f115-sram-inputs f115-line-gap f115-line-gap-fails \
    f130-patch-paths f130-patch-paths-fails f130-case-check f130-bench f130-bench-beside wide-space-fails

.PHONY: equivalence-scan
equivalence-scan:
	$(MAKE) equivalence EQ_KIND=scan

ci:
	scripts/run_checks.sh $(CI_CHECKS)

# Own checks of the final netlist: equivalence, scan shift and unknown outputs
FINAL_DB ?= build/layout/12_finish.odb
.PHONY: final-checks release-checks
final-checks:
	$(MAKE) equivalence EQ_KIND=scan EQ_LAYOUT_DB=$(FINAL_DB)
	$(MAKE) scan-test xcheck EQ_LAYOUT_DB=$(FINAL_DB)

# Every own check of the released layout, which is the ECO's, counted, after
# the whole sign-off (make signoff) has left the ECO's drop analysis in
# ECO_SIGNOFF_OUT. The ECO keeps reading the parasitics of release 1.1.
RELEASE_LAYOUT = LAYOUT_DIR=$(ECO_DIR) FINAL_DB=$(ECO_DIR)/12_finish.odb SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    ECO_PARASITICS=$(ECO_PARASITICS) ACTIVITY_NETLIST=$(ECO_DIR)/final.v \
    ANTENNA_GDS=$(ECO_DIR)/whitebeam.gds ANTENNA_DEF=$(ECO_DIR)/final.def
.PHONY: release-checks-run
release-checks:
	$(MAKE) --no-print-directory release-checks-run $(RELEASE_LAYOUT)

release-checks-run:
	scripts/run_checks.sh final-checks own-checks bist-stuck latency-check latency-check-fails \
	    activity activity-items activity-items-fails antenna-strict antenna-strict-fails \
	    handoff handoff-checks handoff-checks-fails

# Own checks of release 1.3, the output shift ECO's layout
-include eco/shift/release.mk

# Own checks of release 1.5, the 130 MHz grade
-include f130/release.mk

# Own checks of release 1.6, release 1.4's function with the fixes
-include f115/release.mk

# Checks that the releases share, after each has named itself
include flow/release_checks.mk
