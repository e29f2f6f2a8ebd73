# Sources of release 1.6: release 1.4's with the fixes for a base far ahead,
# the reset of the table SRAMs' inputs and a table write at a line's end

F115_DIR ?= build/f115
F115_SRC = $(F115_DIR)/src
F115_FIXES = fixes/base_ahead_table_reset.patch fixes/table_write_hold.patch
F115_PATCHES = eco/shift/output_shift.patch eco/marker/empty_marker.patch $(F115_FIXES)
F115_LAYOUT_DIR ?= $(F115_DIR)/layout
F115_SYNTH_NETLIST = $(F115_DIR)/synth/whitebeam.v
F115_EQ_LAYOUT_NETLIST = $(F115_DIR)/eq/layout.v

# The copy, its synthesis and its equivalence use the rules of release 1.4's
# copy in a folder of their own
F115_SOURCE_VARS = ECO3_DIR=$(F115_DIR) ECO3_PATCHES="$(F115_PATCHES)" \
    ECO3_EQ_LAYOUT_DB=$(F115_LAYOUT_DIR)/12_finish.odb

.PHONY: f115-source f115-synth f115-equivalence f115-equivalence-scan
.PHONY: f115-latency-check f115-latency-check-fails f115-bist-stuck

f115-source f115-synth f115-equivalence f115-equivalence-scan f115-latency-check f115-latency-check-fails \
    f115-bist-stuck:
	$(MAKE) --no-print-directory $(F115_SOURCE_VARS) $(@:f115-%=eco3-%)

# Bench of the copy: release 1.4's twelve runs with the fixes' cases in the
# twelfth, no synthesis needed
.PHONY: f115-bench
F115_BENCH_OUT ?= build/signoff/f115_bench
f115-bench: f115-source
	signoff run signoff/whitebeam_f115.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(F115_BENCH_OUT)

# Model tests and the generated cases of the copy
.PHONY: f115-model-tests f115-case-check
f115-model-tests: f115-source
	cd $(F115_SRC) && python3 -m pytest -q -p no:cacheprovider tests/model

f115-case-check: f115-source
	cd $(F115_SRC) && python3 tests/generate_cases.py --check

# Release 1.6's sources before the table port's reset and write hold were
# mended, which the failure tests of the SRAM input check and the line gap
# check read
F115_BEFORE_DIR ?= build/f115_before
F115_BEFORE_VARS = ECO3_DIR=$(F115_BEFORE_DIR) \
    ECO3_PATCHES="eco/shift/output_shift.patch eco/marker/empty_marker.patch fixes/base_ahead_table_reset.patch"
F115_BEFORE_NETLIST = $(F115_BEFORE_DIR)/synth/whitebeam.v

.PHONY: f115-before-source f115-before-synth
f115-before-source f115-before-synth:
	$(MAKE) --no-print-directory $(F115_BEFORE_VARS) $(@:f115-before-%=eco3-%)

# Back-to-back lines with table writes at every lead before each line's end,
# on the copy, and the same case on the sources before the mend, which must
# fail with idle frames. The bench runs from the copy's root, so the work
# folders are absolute.
.PHONY: f115-line-gap f115-line-gap-fails
f115-line-gap: f115-source
	$(MAKE) --no-print-directory -C $(F115_SRC) -f tests/line_gap/line_gap.mk line-gap-check \
	    LINE_GAP_DIR=$(abspath $(F115_DIR)/line_gap)

f115-line-gap-fails: f115-before-source
	$(MAKE) --no-print-directory -C $(F115_BEFORE_DIR)/src -f tests/line_gap/line_gap.mk line-gap-check-fails \
	    LINE_GAP_DIR=$(abspath $(F115_BEFORE_DIR)/line_gap)
