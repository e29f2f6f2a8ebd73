# Simulator

# Poppy compiles and runs a file list at once; {files}, {top} and {plusargs}
# are filled in by the scripts under tests/.
SIMULATOR_TEMPLATE = poppy sim -f {files} --top {top} --seed 1 {plusargs}
export BIST_STUCK_SIMULATOR = $(SIMULATOR_TEMPLATE)

simulator_version = $(shell poppy --version 2>&1 | head -1)

# Gate-level runs without timing checks, for the scan and unknown-output tests
GATE_SIMULATOR_TEMPLATE = poppy sim --threads 4 -f {files} --top {top} --timescale 1ns/1ps -nospecify {plusargs}
export SCAN_SIMULATOR = $(GATE_SIMULATOR_TEMPLATE)
export XCHECK_SIMULATOR = $(GATE_SIMULATOR_TEMPLATE)

# Gate-level run of the power virus, three threads. The bench wrapper dumps
# its window with $dumpvars.
export ACTIVITY_SIMULATOR = poppy sim --threads 3 -f {files} --top {top} --timescale 1ns/1ps -nospecify {plusargs}

# RTL runs of the latency bench, four threads
export LATENCY_SIMULATOR = poppy sim --threads 4 --build-threads 4 -f {files} --top {top} --seed 1 {plusargs}

# RTL runs of the line boundary case, four threads
export LINE_GAP_SIMULATOR = poppy sim --threads 4 --build-threads 4 -f {files} --top {top} --seed 1 {plusargs}
