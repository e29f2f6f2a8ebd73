# Release 1.3 checks

ECO2_SIGNOFF_OUT ?= build/signoff/eco2

# Netlist, chain order and spare cells of the ECO's layout
ECO2_FINAL_NETLIST ?= $(ECO2_EQ_LAYOUT_NETLIST)
ECO2_SCAN_CHAINS ?= $(ECO2_DIR)/scan_chains.tsv
ECO2_SPARES ?= $(ECO2_DIR)/spares.tsv
ECO2_SCAN_WORK ?= build/tb/scan_eco2
ECO2_SCAN_BROKEN = $(ECO2_SCAN_WORK)/broken
ECO2_XCHECK_WORK ?= build/tb/xcheck_eco2

.PHONY: release-checks-eco2 release-checks-eco2-run eco2-scan-test eco2-scan-test-fails eco2-xcheck
.PHONY: eco2-bist-stuck eco2-handoff-spares eco2-handoff-spares-fails

# Shift through all eight chains. The spare scan flip-flops belong to no chain.
eco2_scan = python3 tests/scan/run.py --netlist $(ECO2_FINAL_NETLIST)

eco2-scan-test: $(ECO2_FINAL_NETLIST) $(ECO2_SCAN_CHAINS) $(ECO2_SPARES)
	$(eco2_scan) --chains $(ECO2_SCAN_CHAINS) --spares $(ECO2_SPARES) --work $(ECO2_SCAN_WORK)

# Run the scan test on one broken input, which must fail with the message
# that the shell variable expected holds
# $(call eco2_scan_fails,CASE,CHAINS,SPARES)
eco2_scan_fails = $(eco2_scan) --chains $(2) --spares $(3) --work $(ECO2_SCAN_BROKEN)/$(1) \
        > $(ECO2_SCAN_BROKEN)/$(1).log 2>&1; \
    status=$$?; grep "FAIL" $(ECO2_SCAN_BROKEN)/$(1).log; \
    if [ $$status = 0 ] || ! grep -qF "$$expected" $(ECO2_SCAN_BROKEN)/$(1).log; then \
        echo "eco2-scan-test-fails: the test missed the broken input $(1)"; exit 1; \
    fi

# See the test fail on a chain file that lost the first new shift_late
# flip-flop, on one that holds a spare flip-flop at the end of chain 7, and on
# a spare list that names a cell the netlist lacks
eco2-scan-test-fails: $(ECO2_FINAL_NETLIST) $(ECO2_SCAN_CHAINS) $(ECO2_SPARES)
	@mkdir -p $(ECO2_SCAN_BROKEN)
	@rm -f $(ECO2_SCAN_BROKEN)/dropped.txt $(ECO2_SCAN_BROKEN)/gone.txt
	@awk -F'\t' 'FNR > 1 && $$3 ~ /shift_late/ && !done {done = 1; gsub(/\\/, "", $$3); \
	    print $$3 > "$(ECO2_SCAN_BROKEN)/dropped.txt"; next} {print}' $(ECO2_SCAN_CHAINS) \
	    > $(ECO2_SCAN_BROKEN)/dropped.tsv
	@test -s $(ECO2_SCAN_BROKEN)/dropped.txt \
	    || { echo "eco2-scan-test-fails: no shift_late flip-flop in $(ECO2_SCAN_CHAINS)"; exit 1; }
	@echo "eco2-scan-test-fails: dropped $$(cat $(ECO2_SCAN_BROKEN)/dropped.txt) from a copy of the chain file"
	@expected="in no chain, first $$(cat $(ECO2_SCAN_BROKEN)/dropped.txt)"; \
	$(call eco2_scan_fails,dropped,$(ECO2_SCAN_BROKEN)/dropped.tsv,$(ECO2_SPARES))
	@awk -F'\t' 'FNR > 1 && $$2 ~ /^sg13g2_sdf/ {print $$1; exit}' $(ECO2_SPARES) > $(ECO2_SCAN_BROKEN)/chained.txt
	@test -s $(ECO2_SCAN_BROKEN)/chained.txt \
	    || { echo "eco2-scan-test-fails: no spare scan flip-flop in $(ECO2_SPARES)"; exit 1; }
	@awk -F'\t' -v OFS='\t' -v spare=$$(cat $(ECO2_SCAN_BROKEN)/chained.txt) '{print} $$1 == 7 {count++} \
	    END {print 7, count, spare, "cmd_clk", "rise"}' $(ECO2_SCAN_CHAINS) > $(ECO2_SCAN_BROKEN)/chained.tsv
	@echo "eco2-scan-test-fails: added $$(cat $(ECO2_SCAN_BROKEN)/chained.txt) to chain 7 of a copy of the chain file"
	@expected="in a chain, first $$(cat $(ECO2_SCAN_BROKEN)/chained.txt) in chain 7"; \
	$(call eco2_scan_fails,chained,$(ECO2_SCAN_BROKEN)/chained.tsv,$(ECO2_SPARES))
	@awk -F'\t' -v OFS='\t' 'FNR == 2 {$$1 = $$1 "_gone"; print $$1 > "$(ECO2_SCAN_BROKEN)/gone.txt"} {print}' \
	    $(ECO2_SPARES) > $(ECO2_SCAN_BROKEN)/gone.tsv
	@echo "eco2-scan-test-fails: renamed the first spare cell to $$(cat $(ECO2_SCAN_BROKEN)/gone.txt)" \
	    "in a copy of the spare list"
	@expected="not in the netlist, first $$(cat $(ECO2_SCAN_BROKEN)/gone.txt)"; \
	$(call eco2_scan_fails,gone,$(ECO2_SCAN_CHAINS),$(ECO2_SCAN_BROKEN)/gone.tsv)
	@echo "eco2-scan-test-fails: the test failed on every broken input, as it must"

# No control output unknown after reset, in the patched RTL and both netlists
eco2-xcheck: $(ECO2_DIR)/design.json $(ECO2_SYNTH_NETLIST) $(ECO2_FINAL_NETLIST)
	python3 tests/xcheck/run.py --design $(ECO2_DIR)/design.json --netlist $(ECO2_SYNTH_NETLIST) \
	    --netlist $(ECO2_FINAL_NETLIST) --work $(ECO2_XCHECK_WORK)

# Self-test with stuck SRAM cells, on the patched RTL with the copy's own bench
# The bench runs from the copy's root, so the work folder must be absolute.
eco2-bist-stuck: $(ECO2_DIR)/source.done
	python3 $(ECO2_SRC)/tests/bist_stuck/run.py --work $(abspath $(ECO2_DIR)/bist_stuck)

# Hold the handed-off spare list to the hand-off netlist: every listed cell
# must be there, with its listed master
# $(call spares_in_netlist,SPARE LIST,NETLIST)
spares_in_netlist = awk -v netlist=$(2) 'FNR == NR {if (FNR == 1) header = $$0; else {order[++rows] = $$1; master[$$1] = $$2}; next} \
    {name = $$2; sub(/^\\/, "", name); sub(/\(.*/, "", name)} name in master {found[name] = $$1} \
    END {if (header != "instance\tmaster\tx_um\ty_um\tcluster") {print "handoff spares: FAIL, unexpected header " header; \
        exit 1} \
    for (k = 1; k <= rows; k++) {name = order[k]; \
        if (!(name in found)) message = name " is not in the netlist"; \
        else if (found[name] != master[name]) message = name " is " found[name] ", the list gives " master[name]; \
        else continue; \
        if (++faults <= 10) print "handoff spares: FAIL, " message} \
    if (rows == 0) print "handoff spares: FAIL, the list names no spare cell"; \
    printf "handoff spares: %d of %d listed spare cells in %s with their listed masters\n", rows - faults, rows, \
        netlist; \
    exit (faults > 0 || rows == 0)}' FS='\t' $(1) FS=' ' $(2)

eco2-handoff-spares: $(HANDOFF_NETLIST) $(HANDOFF_SPARES)
	@test -n "$(HANDOFF_SPARES)" || { echo "handoff spares: FAIL, HANDOFF_SPARE_LIST names no spare list"; exit 1; }
	@$(call spares_in_netlist,$(HANDOFF_SPARES),$(HANDOFF_NETLIST))

# See the check fail on a copy of the handed-off list in which the first spare
# scan flip-flop is another drive strength and the last spare cell another name
eco2-handoff-spares-fails: $(HANDOFF_NETLIST) $(HANDOFF_SPARES)
	@test -n "$(HANDOFF_SPARES)" || { echo "handoff spares: FAIL, HANDOFF_SPARE_LIST names no spare list"; exit 1; }
	@mkdir -p $(HANDOFF_BROKEN)
	@awk -F'\t' -v OFS='\t' -v expected=$(HANDOFF_BROKEN)/spares_expected.txt \
	    'FNR > 1 && $$2 ~ /^sg13g2_sdf/ && !done {done = 1; other = $$2 == "sg13g2_sdfrbpq_2" ? "sg13g2_sdfrbpq_1" : "sg13g2_sdfrbpq_2"; \
	    print $$1 " is " $$2 ", the list gives " other > expected; $$2 = other} {line[NR] = $$0} \
	    END {sub(/\t/, "_gone\t", line[NR]); split(line[NR], field, "\t"); print field[1] " is not in the netlist" > expected; \
	    for (k = 1; k <= NR; k++) print line[k]}' $(HANDOFF_SPARES) > $(HANDOFF_BROKEN)/spares.tsv
	@test "$$(wc -l < $(HANDOFF_BROKEN)/spares_expected.txt)" = 2 \
	    || { echo "eco2-handoff-spares-fails: no spare scan flip-flop in $(HANDOFF_SPARES)"; exit 1; }
	@sed 's/^/eco2-handoff-spares-fails: expecting /' $(HANDOFF_BROKEN)/spares_expected.txt
	@if $(call spares_in_netlist,$(HANDOFF_BROKEN)/spares.tsv,$(HANDOFF_NETLIST)) > $(HANDOFF_BROKEN)/spares.log; then \
	    echo "eco2-handoff-spares-fails: the check passed the changed spare list"; exit 1; \
	fi
	@grep FAIL $(HANDOFF_BROKEN)/spares.log
	@while read -r message; do \
	    grep -qF "FAIL, $$message" $(HANDOFF_BROKEN)/spares.log \
	        || { echo "eco2-handoff-spares-fails: the check missed that $$message"; exit 1; }; \
	done < $(HANDOFF_BROKEN)/spares_expected.txt
	@echo "eco2-handoff-spares-fails: the check failed on both changed spare cells, as it must"

# Every own check of release 1.3, the output shift ECO's layout, counted,
# after make eco2-signoff has left the ECO's drop analysis in ECO2_SIGNOFF_OUT.
# ECO_PARASITICS is passed as it stands, so that the hold recovery ECO below
# this one keeps reading the parasitics of release 1.1.
RELEASE_ECO2_LAYOUT = LAYOUT_DIR=$(ECO2_DIR) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) ECO_PARASITICS=$(ECO_PARASITICS) \
    ACTIVITY_NETLIST=$(ECO2_DIR)/final.v ACTIVITY_DIR=build/activity_eco2 \
    ANTENNA_GDS=$(ECO2_DIR)/whitebeam.gds ANTENNA_DEF=$(ECO2_DIR)/final.def ANTENNA_DIR=build/antenna_eco2 \
    HANDOFF_DIR=build/handoff_eco2 HANDOFF_SPARE_LIST=$(ECO2_SPARES)

release-checks-eco2:
	$(MAKE) --no-print-directory release-checks-eco2-run $(RELEASE_ECO2_LAYOUT)

release-checks-eco2-run:
	scripts/run_checks.sh eco2-equivalence-scan eco2-scan-test eco2-scan-test-fails eco2-xcheck own-checks \
	    eco2-bist-stuck eco2-latency-check eco2-latency-check-fails activity activity-items activity-items-fails \
	    antenna-strict antenna-strict-fails handoff handoff-checks handoff-checks-fails \
	    eco2-handoff-spares eco2-handoff-spares-fails
