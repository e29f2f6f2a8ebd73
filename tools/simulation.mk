# Simulator

# Poppy compiles and runs a file list at once; {files}, {top} and {plusargs}
# are filled in by the scripts under tests/.
SIMULATOR_TEMPLATE = poppy sim -f {files} --top {top} --seed 1 {plusargs}
export BIST_STUCK_SIMULATOR = $(SIMULATOR_TEMPLATE)

simulator_version = $(shell poppy --version 2>&1 | head -1)
