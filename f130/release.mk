# Release 1.5 checks, the 130 MHz grade

F130_SIGNOFF_OUT ?= build/signoff/f130

# Layout of the grade, whose spare list calls every spare unused. The checks
# read the layout folder with the grade's own settings, because the layout's
# step sums would otherwise differ and make would lay the grade out again.
# F130_LAYOUT_DIR is passed on as well, since the synthesis rules name its
# database before the layout's make file sets it.
F130_SPARE_USE = unused
F130_LAYOUT_NETLIST = $(F130_EQ_LAYOUT_NETLIST)
F130_MAKE_VARS = $(F130_FLOW_VARS) ACTIVITY_CASES=f130/cases ACTIVITY_PERIOD_NS=$(F130_CORE_PERIOD_NS) \
    F130_LAYOUT_DIR=$(F130_LAYOUT_DIR)

# The scan failure test drops the first chained shift_late flip-flop
F130_SCAN_DROP = shift_late

.PHONY: f130-check-clocks f130-check-clocks-fails f130-pin-compare f130-pin-compare-fails

# Clock periods of the grade's functional constraints
F130_CORE_PERIOD_NS = 7.692
F130_PERIODS = core_clk=$(F130_CORE_PERIOD_NS) adc_clk=18.518 cmd_clk=40 out_phase=15.384
F130_CLOCK_DIR = $(F130_DIR)/clocks
F130_CLOCK_BROKEN = $(F130_CLOCK_DIR)/broken
F130_CAPTURES = $(F130_CLOCK_DIR)/sram_captures.tsv
F130_CLOCK_TABLES = $(addprefix $(F130_LAYOUT_DIR)/reports/clock_arrivals_,slow.tsv fast.tsv)
f130_check_clocks = python3 scripts/check_clocks.py $(addprefix --period ,$(F130_PERIODS))

# Registers that each SRAM's read data reaches first, from the final netlist
$(F130_CAPTURES): $(F130_LAYOUT_DIR)/final.v scripts/sram_captures.py
	@mkdir -p $(@D)
	python3 scripts/sram_captures.py --netlist $< --out $@

# Clock tree at the grade's periods, with each SRAM clock pin ahead of its
# own capture registers
f130-check-clocks: $(F130_LAYOUT_DIR)/report_route.done $(F130_CAPTURES)
	$(f130_check_clocks) --captures $(F130_CAPTURES) $(F130_CLOCK_TABLES)

# See the check name the first SRAM, whose clock pin a copy of the slow table
# makes 1.5 ns late, and the last one, which a copy of the capture list lacks
f130-check-clocks-fails: $(F130_LAYOUT_DIR)/report_route.done $(F130_CAPTURES)
	@mkdir -p $(F130_CLOCK_BROKEN)
	@late=$$(awk -F'\t' 'FNR == 2 {print $$1}' $(F130_CAPTURES)); \
	awk -F'\t' -v OFS='\t' -v pin=$$late '$$3 == pin {$$5 += 1.5; $$6 += 1.5} {print}' \
	    $(F130_LAYOUT_DIR)/reports/clock_arrivals_slow.tsv > $(F130_CLOCK_BROKEN)/clock_arrivals_slow.tsv; \
	echo "f130-check-clocks-fails: $$late 1.5 ns late in a copy of the slow table"; \
	$(f130_check_clocks) --captures $(F130_CAPTURES) $(F130_CLOCK_BROKEN)/clock_arrivals_slow.tsv \
	    $(F130_LAYOUT_DIR)/reports/clock_arrivals_fast.tsv > $(F130_CLOCK_BROKEN)/late.log 2>&1; \
	status=$$?; grep "FAIL" $(F130_CLOCK_BROKEN)/late.log; \
	if [ $$status = 0 ] || ! grep -qF "FAIL slow core_clk: $$late only" $(F130_CLOCK_BROKEN)/late.log; then \
	    echo "f130-check-clocks-fails: the check missed the late SRAM clock pin $$late"; exit 1; \
	fi
	@lost=$$(tail -1 $(F130_CAPTURES) | cut -f1); \
	awk -F'\t' -v pin=$$lost '$$1 != pin' $(F130_CAPTURES) > $(F130_CLOCK_BROKEN)/sram_captures.tsv; \
	echo "f130-check-clocks-fails: left $$lost out of a copy of the capture list"; \
	$(f130_check_clocks) --captures $(F130_CLOCK_BROKEN)/sram_captures.tsv $(F130_CLOCK_TABLES) \
	    > $(F130_CLOCK_BROKEN)/lost.log 2>&1; \
	status=$$?; grep "FAIL" $(F130_CLOCK_BROKEN)/lost.log; \
	if [ $$status = 0 ] || ! grep -qF "no capture registers listed for $$lost" $(F130_CLOCK_BROKEN)/lost.log; then \
	    echo "f130-check-clocks-fails: the check missed that $$lost has no capture registers"; exit 1; \
	fi
	@echo "f130-check-clocks-fails: the check named the late and the unlisted SRAM, as it must"

# Release 1.4's pin list, written by the hand-off's script from its final
# DEF, since the grade keeps its pins where they are
F130_HANDOFF_DIR ?= build/handoff_f130
F130_PINS = $(F130_HANDOFF_DIR)/pins.csv
F130_RELEASED_DEF ?= $(ECO3_DIR)/final.def
F130_RELEASED_PINS = $(F130_HANDOFF_DIR)/released/pins.csv

$(F130_RELEASED_PINS): scripts/pin_list.py $(F130_RELEASED_DEF) doc/interface.rst
	@mkdir -p $(@D)
	@python3 scripts/pin_list.py --def $(F130_RELEASED_DEF) $(addprefix --lef ,$(HANDOFF_PAD_LEFS)) \
	    --interface doc/interface.rst --out $@ > $(@D)/pins.log 2>&1 || { cat $(@D)/pins.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/pins.log

# The grade's handed-off pin list against release 1.4's
f130-pin-compare: $(F130_PINS) $(F130_RELEASED_PINS)
	python3 scripts/compare_pins.py $(F130_RELEASED_PINS) $(F130_PINS)

# See the comparison fail on a copy of the grade's list whose first signal
# pin lies 10 um further along its side
f130-pin-compare-fails: $(F130_PINS) $(F130_RELEASED_PINS)
	@mkdir -p $(F130_HANDOFF_DIR)/broken
	@awk -F, -v OFS=, 'FNR > 1 && ($$2 == "in" || $$2 == "out") && !done {done = 1; along = ($$3 ~ /west|east/); \
	    $$(5 + along) = sprintf("%.3f", $$(5 + along) + 10); $$(7 + along) = sprintf("%.3f", $$(7 + along) + 10); \
	    print $$1 > "$(F130_HANDOFF_DIR)/broken/moved_pin.txt"} {print}' $(F130_PINS) \
	    > $(F130_HANDOFF_DIR)/broken/moved_pins.csv
	@echo "f130-pin-compare-fails: moved $$(cat $(F130_HANDOFF_DIR)/broken/moved_pin.txt) by 10 um in a copy of the list"
	@python3 scripts/compare_pins.py $(F130_RELEASED_PINS) $(F130_HANDOFF_DIR)/broken/moved_pins.csv \
	    > $(F130_HANDOFF_DIR)/broken/compare.log; \
	status=$$?; grep "FAIL" $(F130_HANDOFF_DIR)/broken/compare.log; \
	if [ $$status = 0 ] || ! grep -qF "FAIL $$(cat $(F130_HANDOFF_DIR)/broken/moved_pin.txt):" \
	        $(F130_HANDOFF_DIR)/broken/compare.log; then \
	    echo "f130-pin-compare-fails: the comparison missed the moved pin"; exit 1; \
	fi
	@echo "f130-pin-compare-fails: the comparison named the moved pin, as it must"

# Every own check of release 1.5, counted by make release-checks-f130 after
# make f130-signoff
F130_CHECKS = f130-equivalence-scan f130-scan-test f130-scan-test-fails f130-xcheck \
    check-utilization check-utilization-fails check-utilization-low-fails \
    f130-check-clocks check-clocks-fails f130-check-clocks-fails \
    f130-latency-check f130-latency-check-fails f130-gatesim-beside \
    activity activity-items activity-items-fails ir-maps antenna-strict antenna-strict-fails \
    handoff handoff-checks handoff-checks-fails f130-handoff-spares f130-handoff-spares-fails \
    f130-pin-compare f130-pin-compare-fails f130-sram-inputs f130-sram-inputs-final wide-space wide-space-fails
RELEASES += f130:F130

# No register with an asynchronous reset or set drives a table SRAM input, in
# the synthesized and the final netlist
.PHONY: f130-sram-inputs f130-sram-inputs-final
f130-sram-inputs: $(F130_SYNTH_NETLIST)
	$(call sram_inputs,$<)

f130-sram-inputs-final: $(F130_LAYOUT_DIR)/final.v
	$(call sram_inputs,$<)
