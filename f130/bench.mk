# Bench of the 130 MHz grade

F130_BENCH_OUT ?= build/signoff/f130_bench
F130_BESIDE_OUT ?= build/signoff/f130_bench_beside
F130_GATESIM_OUT ?= build/signoff/f130_gatesim_beside
F130_BESIDE_TOML = signoff/whitebeam_f130_beside.toml

.PHONY: f130-cases f130-case-check f130-bench f130-bench-beside f130-gatesim-beside \
    f130-latency-check f130-latency-check-fails f130-bist-stuck

# Cases at the grade's clocks, from the copy's model and generator
f130-cases: $(F130_DIR)/source.done
	python3 f130/generate_cases.py --source $(F130_SRC)

f130-case-check: $(F130_DIR)/source.done
	python3 f130/generate_cases.py --source $(F130_SRC) --check

# Description of the runs beside the sign-off bench
$(F130_DIR)/design_beside.json: $(F130_DIR)/design.json f130/grade_design.py
	python3 f130/grade_design.py --beside $(F130_DIR)/design.json.copy $@

# The configurations read the copy and the layout of the folders make uses
F130_SIGNOFF_VARS = -D source=$(F130_DIR) -D layout=$(F130_LAYOUT_DIR)

# The sign-off's twelve runs: release 1.4's eleven locked runs and the grade's
# workload, no synthesis needed
f130-bench: $(F130_DIR)/design.json
	signoff run signoff/whitebeam_f130.toml $(F130_SIGNOFF_VARS) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(F130_BENCH_OUT)

f130-bench-beside: $(F130_DIR)/design_beside.json
	signoff run $(F130_BESIDE_TOML) $(F130_SIGNOFF_VARS) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(F130_BESIDE_OUT)

# The runs beside the bench on the synthesized and the final netlist
# F130_LAYOUT_DIR=build/f130/trial takes the trial's layout.
f130-gatesim-beside: $(F130_DIR)/design_beside.json $(F130_SYNTH_NETLIST)
	@test -f $(F130_LAYOUT_DIR)/final.def || { echo "f130: no final layout in $(F130_LAYOUT_DIR)"; exit 1; }
	signoff run $(F130_BESIDE_TOML) $(F130_SIGNOFF_VARS) --only gatesim -j $(SIGNOFF_JOBS) --out $(F130_GATESIM_OUT)

# Latency check and its failure test, from the copy's own make file and slow
# formatter
# The grade's bound of 16 core cycles is the latency bench's own, so a copy
# that changes it is stopped here rather than measured against another bound.
# The bench runs from the copy's root, so the work folder must be absolute.
F130_LATENCY_LIMIT = 16
F130_LATENCY_DIR = $(abspath $(F130_DIR)/latency)
f130-latency-check f130-latency-check-fails: $(F130_DIR)/source.done
	@grep -qx 'LIMIT_CYCLES = $(F130_LATENCY_LIMIT)' $(F130_SRC)/tests/latency/run.py \
	    && grep -q 'localparam int LIMIT_CYCLES = $(F130_LATENCY_LIMIT);' $(F130_SRC)/tests/latency/latency_tb.sv \
	    || { echo "f130: the copy's latency bench does not bound at $(F130_LATENCY_LIMIT) core cycles"; exit 1; }
	$(MAKE) --no-print-directory -C $(F130_SRC) -f tests/latency/latency.mk $(@:f130-%=%) \
	    LATENCY_DIR=$(F130_LATENCY_DIR)

# Self-test with stuck SRAM cells, on the grade's RTL with the copy's own bench
f130-bist-stuck: $(F130_DIR)/source.done
	python3 $(F130_SRC)/tests/bist_stuck/run.py --work $(abspath $(F130_DIR)/bist_stuck)
