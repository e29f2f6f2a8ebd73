# Power virus activity

ACTIVITY_NETLIST ?= build/layout/final.v
ACTIVITY_DIR ?= build/activity
VIRUS_ACTIVITY ?= $(ACTIVITY_DIR)/whitebeam_virus.saif

# Folder of the workload case, and a core period in ns for a grade whose
# case runs faster than the testbench's own clock
ACTIVITY_CASES ?= tests/cases
ACTIVITY_PERIOD_NS ?=
ACTIVITY_CASE_OPTIONS = --cases $(ACTIVITY_CASES) $(if $(ACTIVITY_PERIOD_NS),--period $(ACTIVITY_PERIOD_NS))

# Instance path of the chip in the SAIF file, for read_saif -scope
VIRUS_ACTIVITY_SCOPE = activity_tb/bench/dut

ACTIVITY_SOURCES = tests/activity/run.py tests/activity/activity_tb.sv tb/whitebeam_tb.sv \
    $(ACTIVITY_CASES)/workload.ops $(ACTIVITY_CASES)/workload.expect

.PHONY: activity activity-items activity-items-fails activity-readback

activity: $(VIRUS_ACTIVITY) activity-readback

# Note the netlist's path, so that a file made from another netlist is
# made again even when it is newer than this one
ACTIVITY_NETLIST_NOTE = $(ACTIVITY_DIR)/netlist.txt

.PHONY: activity-netlist-note
$(ACTIVITY_NETLIST_NOTE): activity-netlist-note
	@mkdir -p $(@D)
	@echo "$(abspath $(ACTIVITY_NETLIST))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Simulate the virus window on the netlist and write its SAIF file
$(VIRUS_ACTIVITY): $(ACTIVITY_NETLIST) $(ACTIVITY_NETLIST_NOTE) $(ACTIVITY_SOURCES)
	python3 tests/activity/run.py --netlist $(ACTIVITY_NETLIST) $(ACTIVITY_CASE_OPTIONS) --out $@ \
	    --work $(ACTIVITY_DIR)/work

# Read the file back onto the netlist; every pin must be annotated
activity-readback: $(VIRUS_ACTIVITY)
	@echo "activity: reading $(VIRUS_ACTIVITY) onto $(ACTIVITY_NETLIST)"
	@ACTIVITY_NETLIST=$(ACTIVITY_NETLIST) ACTIVITY_SAIF=$(VIRUS_ACTIVITY) ACTIVITY_SCOPE=$(VIRUS_ACTIVITY_SCOPE) \
	    sta -no_init -exit -threads 1 tests/activity/readback.tcl > $(ACTIVITY_DIR)/readback.log 2>&1 \
	    || { tail -5 $(ACTIVITY_DIR)/readback.log; exit 1; }
	@grep -E '^(Annotated|saif|unannotated)' $(ACTIVITY_DIR)/readback.log | sed 's/^/activity: /'
	@grep -qE '^Annotated [1-9][0-9]* pin activities' $(ACTIVITY_DIR)/readback.log \
	    && grep -qE '^unannotated +0$$' $(ACTIVITY_DIR)/readback.log \
	    || { echo "activity: FAIL, pins left without activity, see $(ACTIVITY_DIR)/readback.log"; exit 1; }

# Judge the requirement's virus items on the file
activity-items: $(VIRUS_ACTIVITY)
	python3 tests/activity/run.py --items $(VIRUS_ACTIVITY) $(ACTIVITY_CASE_OPTIONS)

# The same with one echo SRAM's activity left out, which must fail
activity-items-fails: $(VIRUS_ACTIVITY)
	@if python3 tests/activity/run.py --items $(VIRUS_ACTIVITY) $(ACTIVITY_CASE_OPTIONS) --drop u_echo_5.u_sram; then \
	    echo "activity: FAIL, the items passed without echo SRAM 5"; exit 1; \
	else \
	    echo "activity: the items failed without echo SRAM 5, as they must"; \
	fi
