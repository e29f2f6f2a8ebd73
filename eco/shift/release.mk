# Release 1.3 checks

ECO2_SIGNOFF_OUT ?= build/signoff/eco2

# Layout of the ECO. Its spare list has no use column, and the spare scan
# flip-flops belong to no chain.
ECO2_LAYOUT_DIR = $(ECO2_DIR)
ECO2_SPARE_USE = none

# The scan failure test drops the first new shift_late flip-flop
ECO2_SCAN_DROP = shift_late

.PHONY: eco2-bist-stuck

# Self-test with stuck SRAM cells, on the patched RTL with the copy's own bench
# The bench runs from the copy's root, so the work folder must be absolute.
eco2-bist-stuck: $(ECO2_DIR)/source.done
	python3 $(ECO2_SRC)/tests/bist_stuck/run.py --work $(abspath $(ECO2_DIR)/bist_stuck)

# Every own check of release 1.3, the output shift ECO's layout, counted by
# make release-checks-eco2 after make eco2-signoff
ECO2_CHECKS = eco2-equivalence-scan eco2-scan-test eco2-scan-test-fails eco2-xcheck own-checks \
    eco2-bist-stuck eco2-latency-check eco2-latency-check-fails activity activity-items activity-items-fails \
    antenna-strict antenna-strict-fails handoff handoff-checks handoff-checks-fails \
    eco2-handoff-spares eco2-handoff-spares-fails
RELEASES += eco2:ECO2
