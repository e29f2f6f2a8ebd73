# Release 1.4 checks

ECO3_DIR ?= build/eco3
ECO3_SIGNOFF_OUT ?= build/signoff/eco3

# Netlist, chain order and spare list of the ECO's layout. The spare list's
# last column is unused or the function that a wired spare now serves.
ECO3_LAYOUT_NETLIST ?= $(ECO3_EQ_LAYOUT_NETLIST)
ECO3_SCAN_CHAINS ?= $(ECO3_DIR)/scan_chains.tsv
ECO3_SPARE_LIST ?= $(ECO3_DIR)/spares.tsv
ECO3_SPARE_HEADER = instance\tmaster\tx_um\ty_um\tcluster\tuse
ECO3_SCAN_WORK ?= build/tb/scan_eco3
ECO3_SCAN_BROKEN = $(ECO3_SCAN_WORK)/broken
ECO3_XCHECK_WORK ?= build/tb/xcheck_eco3

.PHONY: release-checks-eco3 release-checks-eco3-run eco3-scan-test eco3-scan-test-fails eco3-xcheck
.PHONY: eco3-handoff-spares eco3-handoff-spares-fails eco3-mask-list eco3-mask-list-fails
.PHONY: check-utilization-low-fails

# Write the header and the unused rows of a spare list in the scan test's
# five columns
# $(call eco3_unused_spares,SPARE LIST,OUT)
eco3_unused_spares = awk -F'\t' -v OFS='\t' -v out=$(2) \
    'FNR == 1 && $$0 != "$(ECO3_SPARE_HEADER)" {print "eco3 spares: FAIL, unexpected header " $$0; bad = 1; exit} \
    FNR > 1 && (NF != 6 || $$6 == "") {print "eco3 spares: FAIL, no use on line " FNR; bad = 1; exit} \
    FNR > 1 {rows++} \
    FNR == 1 || $$6 == "unused" {print $$1, $$2, $$3, $$4, $$5 > out; unused += (FNR > 1)} \
    END {if (bad) exit 1; if (rows == 0) {print "eco3 spares: FAIL, the list names no spare cell"; exit 1} \
        printf "eco3 spares: %d of %d listed spare cells unused in $(1)\n", unused, rows}' $(1)

# Shift through all eight chains, naming the unused spares alone: a used spare
# flip-flop must be in a chain like any other register
eco3_scan = python3 tests/scan/run.py --netlist $(ECO3_LAYOUT_NETLIST)

eco3-scan-test: $(ECO3_LAYOUT_NETLIST) $(ECO3_SCAN_CHAINS) $(ECO3_SPARE_LIST)
	@mkdir -p $(ECO3_SCAN_WORK)
	@$(call eco3_unused_spares,$(ECO3_SPARE_LIST),$(ECO3_SCAN_WORK)/unused_spares.tsv)
	$(eco3_scan) --chains $(ECO3_SCAN_CHAINS) --spares $(ECO3_SCAN_WORK)/unused_spares.tsv --work $(ECO3_SCAN_WORK)

# Run the scan test on one broken input, which must fail with the message
# that the shell variable expected holds
# $(call eco3_scan_fails,CASE,CHAINS,SPARE LIST)
eco3_scan_fails = $(call eco3_unused_spares,$(3),$(ECO3_SCAN_BROKEN)/$(1)_unused.tsv) || exit 1; \
    $(eco3_scan) --chains $(2) --spares $(ECO3_SCAN_BROKEN)/$(1)_unused.tsv --work $(ECO3_SCAN_BROKEN)/$(1) \
        > $(ECO3_SCAN_BROKEN)/$(1).log 2>&1; \
    status=$$?; grep "FAIL" $(ECO3_SCAN_BROKEN)/$(1).log; \
    if [ $$status = 0 ] || ! grep -qF "$$expected" $(ECO3_SCAN_BROKEN)/$(1).log; then \
        echo "eco3-scan-test-fails: the test missed the broken input $(1)"; exit 1; \
    fi

# See the test fail on a chain file that lost the first used spare flip-flop,
# on one that holds an unused spare flip-flop at the end of chain 7, on a
# spare list that names a cell the netlist lacks, and on one that calls the
# used spare flip-flop unused
eco3-scan-test-fails: $(ECO3_LAYOUT_NETLIST) $(ECO3_SCAN_CHAINS) $(ECO3_SPARE_LIST)
	@mkdir -p $(ECO3_SCAN_BROKEN)
	@rm -f $(ECO3_SCAN_BROKEN)/used.txt $(ECO3_SCAN_BROKEN)/spare.txt $(ECO3_SCAN_BROKEN)/gone.txt
	@awk -F'\t' 'FNR > 1 && $$6 != "unused" && $$2 ~ /^sg13g2_sdf/ {print $$1; exit}' $(ECO3_SPARE_LIST) \
	    > $(ECO3_SCAN_BROKEN)/used.txt
	@test -s $(ECO3_SCAN_BROKEN)/used.txt \
	    || { echo "eco3-scan-test-fails: no used spare flip-flop in $(ECO3_SPARE_LIST)"; exit 1; }
	@awk -F'\t' -v used=$$(cat $(ECO3_SCAN_BROKEN)/used.txt) 'FNR > 1 {name = $$3; gsub(/\\/, "", name)} \
	    FNR > 1 && name == used {dropped++; next} {print} END {exit !dropped}' $(ECO3_SCAN_CHAINS) \
	    > $(ECO3_SCAN_BROKEN)/dropped.tsv \
	    || { echo "eco3-scan-test-fails: $$(cat $(ECO3_SCAN_BROKEN)/used.txt) is in no chain of $(ECO3_SCAN_CHAINS)"; exit 1; }
	@echo "eco3-scan-test-fails: dropped $$(cat $(ECO3_SCAN_BROKEN)/used.txt) from a copy of the chain file"
	@expected="in no chain, first $$(cat $(ECO3_SCAN_BROKEN)/used.txt)"; \
	$(call eco3_scan_fails,dropped,$(ECO3_SCAN_BROKEN)/dropped.tsv,$(ECO3_SPARE_LIST))
	@awk -F'\t' 'FNR > 1 && $$6 == "unused" && $$2 ~ /^sg13g2_sdf/ {print $$1; exit}' $(ECO3_SPARE_LIST) \
	    > $(ECO3_SCAN_BROKEN)/spare.txt
	@test -s $(ECO3_SCAN_BROKEN)/spare.txt \
	    || { echo "eco3-scan-test-fails: no unused spare flip-flop in $(ECO3_SPARE_LIST)"; exit 1; }
	@awk -F'\t' -v OFS='\t' -v spare=$$(cat $(ECO3_SCAN_BROKEN)/spare.txt) '{print} $$1 == 7 {count++} \
	    END {print 7, count, spare, "cmd_clk", "rise"}' $(ECO3_SCAN_CHAINS) > $(ECO3_SCAN_BROKEN)/chained.tsv
	@echo "eco3-scan-test-fails: added $$(cat $(ECO3_SCAN_BROKEN)/spare.txt) to chain 7 of a copy of the chain file"
	@expected="in a chain, first $$(cat $(ECO3_SCAN_BROKEN)/spare.txt) in chain 7"; \
	$(call eco3_scan_fails,chained,$(ECO3_SCAN_BROKEN)/chained.tsv,$(ECO3_SPARE_LIST))
	@awk -F'\t' -v OFS='\t' 'FNR > 1 && $$6 == "unused" && !done {done = 1; $$1 = $$1 "_gone"; \
	    print $$1 > "$(ECO3_SCAN_BROKEN)/gone.txt"} {print}' $(ECO3_SPARE_LIST) > $(ECO3_SCAN_BROKEN)/gone.tsv
	@echo "eco3-scan-test-fails: renamed the first unused spare cell to $$(cat $(ECO3_SCAN_BROKEN)/gone.txt)" \
	    "in a copy of the spare list"
	@expected="not in the netlist, first $$(cat $(ECO3_SCAN_BROKEN)/gone.txt)"; \
	$(call eco3_scan_fails,gone,$(ECO3_SCAN_CHAINS),$(ECO3_SCAN_BROKEN)/gone.tsv)
	@awk -F'\t' -v OFS='\t' -v used=$$(cat $(ECO3_SCAN_BROKEN)/used.txt) 'FNR > 1 && $$1 == used {$$6 = "unused"} \
	    {print}' $(ECO3_SPARE_LIST) > $(ECO3_SCAN_BROKEN)/marked.tsv
	@echo "eco3-scan-test-fails: called $$(cat $(ECO3_SCAN_BROKEN)/used.txt) unused in a copy of the spare list"
	@expected="in a chain, first $$(cat $(ECO3_SCAN_BROKEN)/used.txt) in chain"; \
	$(call eco3_scan_fails,marked,$(ECO3_SCAN_CHAINS),$(ECO3_SCAN_BROKEN)/marked.tsv)
	@echo "eco3-scan-test-fails: the test failed on every broken input, as it must"

# No control output unknown after reset, in the patched RTL and both netlists
eco3-xcheck: $(ECO3_DIR)/design.json $(ECO3_SYNTH_NETLIST) $(ECO3_LAYOUT_NETLIST)
	python3 tests/xcheck/run.py --design $(ECO3_DIR)/design.json --netlist $(ECO3_SYNTH_NETLIST) \
	    --netlist $(ECO3_LAYOUT_NETLIST) --work $(ECO3_XCHECK_WORK)

# Hold the handed-off spare list to the hand-off netlist: every listed cell
# must be there with its listed master, an unused one with every input on a
# tie cell, and a used one with no input open or tied and an output connected.
# The cells' pin directions come from their LEF.
# $(call eco3_spares_in_use,SPARE LIST,NETLIST)
ECO3_SPARE_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
eco3_spares_in_use = awk -v lef=$(ECO3_SPARE_LEF) -v list=$(1) -v netlist=$(2) \
    'FILENAME == lef && $$1 == "MACRO" {macro = $$2} FILENAME == lef && $$1 == "PIN" {pin = $$2} \
    FILENAME == lef && $$1 == "DIRECTION" {if ($$2 == "INPUT") inputs[macro] = inputs[macro] " " pin; \
        if ($$2 == "OUTPUT") outputs[macro] = outputs[macro] " " pin} \
    FILENAME == lef {next} \
    FILENAME == list && FNR == 1 {header = $$0; next} \
    FILENAME == list {split($$0, field, "\t"); order[++rows] = field[1]; master[field[1]] = field[2]; \
        use[field[1]] = field[6]; next} \
    {statement = statement " " $$0} !/;[[:space:]]*$$/ {next} \
    {split(statement, word, " "); rest = statement; statement = ""; name = word[2]; sub(/^\\/, "", name)} \
    !(word[1] ~ /^sg13g2_tie/) && !(name in master) {next} \
    {found[name] = word[1]; \
        while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) { \
            split(substr(rest, RSTART + 1, RLENGTH - 2), connection, "("); net = connection[2]; \
            gsub(/^ +| +$$/, "", net); rest = substr(rest, RSTART + RLENGTH); \
            net_of[name, connection[1]] = net; if (word[1] ~ /^sg13g2_tie/ && net != "") tied[net] = 1}} \
    END {if (header != "$(ECO3_SPARE_HEADER)") {print "handoff spares: FAIL, unexpected header " header; exit 1} \
    for (k = 1; k <= rows; k++) {name = order[k]; cell = master[name]; message = ""; \
        if (!(name in found)) message = name " is not in the netlist"; \
        else if (found[name] != cell) message = name " is " found[name] ", the list gives " cell; \
        else if (use[name] == "") message = name " has no use"; \
        else if (!(cell in inputs) && !(cell in outputs)) message = name " is " cell ", which " lef " lacks"; \
        else { \
            count = split(inputs[cell], pins, " "); bad = 0; first = ""; \
            for (p = 1; p <= count; p++) {net = net_of[name, pins[p]]; \
                if (use[name] == "unused" ? !(net in tied) : (net == "" || net in tied)) {bad++; if (first == "") first = pins[p]}} \
            if (use[name] == "unused" && bad) \
                message = name " is unused, but " bad " of its " count " inputs are not on a tie cell, first " first; \
            else if (bad) message = name " serves " use[name] ", but " bad " of its " count " inputs are open or tied, first " first; \
            else if (use[name] != "unused") { \
                count = split(outputs[cell], pins, " "); driven = 0; \
                for (p = 1; p <= count; p++) driven += (net_of[name, pins[p]] != ""); \
                if (!driven) message = name " serves " use[name] ", but no output is connected"}; \
            used += (use[name] != "unused")} \
        if (message != "" && ++faults <= 10) print "handoff spares: FAIL, " message} \
    if (rows == 0) print "handoff spares: FAIL, the list names no spare cell"; \
    printf "handoff spares: %d of %d listed spare cells in %s as listed, %d of them in use\n", rows - faults, rows, \
        netlist, used; \
    exit (faults > 0 || rows == 0)}' $(ECO3_SPARE_LEF) FS='\t' $(1) FS=' ' $(2)

eco3-handoff-spares: $(HANDOFF_NETLIST) $(HANDOFF_SPARES)
	@test -n "$(HANDOFF_SPARES)" || { echo "handoff spares: FAIL, HANDOFF_SPARE_LIST names no spare list"; exit 1; }
	@$(call eco3_spares_in_use,$(HANDOFF_SPARES),$(HANDOFF_NETLIST))

# See the check fail on a copy of the handed-off list that calls the first
# used spare flip-flop unused, puts the first unused logic spare to use, gives
# the first unused spare flip-flop another drive strength and the last spare
# cell another name
eco3-handoff-spares-fails: $(HANDOFF_NETLIST) $(HANDOFF_SPARES)
	@test -n "$(HANDOFF_SPARES)" || { echo "handoff spares: FAIL, HANDOFF_SPARE_LIST names no spare list"; exit 1; }
	@mkdir -p $(HANDOFF_BROKEN)
	@awk -F'\t' -v OFS='\t' -v expected=$(HANDOFF_BROKEN)/spares_expected.txt \
	    '{listed = $$6} \
	    FNR > 1 && listed != "unused" && $$2 ~ /^sg13g2_sdf/ && !used {used = 1; $$6 = "unused"; \
	        print $$1 " is unused, but" > expected} \
	    FNR > 1 && listed == "unused" && $$2 !~ /^sg13g2_(sdf|tie)/ && !logic {logic = 1; $$6 = "logic"; \
	        print $$1 " serves logic, but" > expected} \
	    FNR > 1 && listed == "unused" && $$2 ~ /^sg13g2_sdf/ && !other {other = 1; \
	        wrong = $$2 == "sg13g2_sdfrbpq_2" ? "sg13g2_sdfrbpq_1" : "sg13g2_sdfrbpq_2"; \
	        print $$1 " is " $$2 ", the list gives " wrong > expected; $$2 = wrong} \
	    {line[NR] = $$0} \
	    END {sub(/\t/, "_gone\t", line[NR]); split(line[NR], field, "\t"); print field[1] " is not in the netlist" > expected; \
	    for (k = 1; k <= NR; k++) print line[k]}' $(HANDOFF_SPARES) > $(HANDOFF_BROKEN)/spares.tsv
	@test "$$(wc -l < $(HANDOFF_BROKEN)/spares_expected.txt)" = 4 \
	    || { echo "eco3-handoff-spares-fails: $(HANDOFF_SPARES) lacks a used or unused spare flip-flop or logic spare"; \
	        exit 1; }
	@sed 's/^/eco3-handoff-spares-fails: expecting /' $(HANDOFF_BROKEN)/spares_expected.txt
	@if $(call eco3_spares_in_use,$(HANDOFF_BROKEN)/spares.tsv,$(HANDOFF_NETLIST)) > $(HANDOFF_BROKEN)/spares.log; then \
	    echo "eco3-handoff-spares-fails: the check passed the changed spare list"; exit 1; \
	fi
	@grep FAIL $(HANDOFF_BROKEN)/spares.log
	@while read -r message; do \
	    grep -qF "FAIL, $$message" $(HANDOFF_BROKEN)/spares.log \
	        || { echo "eco3-handoff-spares-fails: the check missed that $$message"; exit 1; }; \
	done < $(HANDOFF_BROKEN)/spares_expected.txt
	@echo "eco3-handoff-spares-fails: the check failed on all four changed spare cells, as it must"

# Layers on which the ECO's GDS differs from release 1.3's. A metal-only ECO
# may change the wiring, pins and fill of Metal1 to Metal4 and the vias
# between them, and no other mask.
ECO3_RELEASED_GDS ?= $(ECO2_DIR)/whitebeam.gds
ECO3_GDS ?= $(ECO3_DIR)/whitebeam.gds
ECO3_MASK_LIST ?= $(ECO3_DIR)/mask_list.txt
ECO3_MASK_LAYERS = Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
ECO3_MASK_BROKEN = $(ECO3_DIR)/broken/mask
eco3_mask_list = $(PYTHON_EXE) scripts/mask_list.py --names $(KIT_KLAYOUT)/tech/sg13g2.lyp \
    $(addprefix --allow ,$(ECO3_MASK_LAYERS)) --threads $(THREADS)

eco3-mask-list: $(ECO3_RELEASED_GDS) $(ECO3_GDS) scripts/mask_list.py
	$(eco3_mask_list) $(ECO3_RELEASED_GDS) $(ECO3_GDS) --out $(ECO3_MASK_LIST)

# See the list name Metal5 and fail on a copy of release 1.3's GDS in which
# the first Metal5 shape of the top cell lies 1 um higher. Metal5 drawing is
# 67/0 in the kit's layer map.
eco3-mask-list-fails: $(ECO3_RELEASED_GDS) scripts/mask_list.py
	@mkdir -p $(ECO3_MASK_BROKEN)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    shape = next(iter(layout.top_cell().shapes(layout.find_layer(67, 0)).each())); \
	    print(f"eco3-mask-list-fails: moving the Metal5 shape at {shape.dbbox()} up by 1 um"); \
	    shape.transform(db.Trans(db.Vector(0, round(1 / layout.dbu)))); layout.write(sys.argv[2])' \
	    $(ECO3_RELEASED_GDS) $(ECO3_MASK_BROKEN)/moved.gds
	@if $(eco3_mask_list) $(ECO3_RELEASED_GDS) $(ECO3_MASK_BROKEN)/moved.gds --out $(ECO3_MASK_BROKEN)/mask_list.txt \
	        > $(ECO3_MASK_BROKEN)/mask_list.log 2>&1; then \
	    echo "eco3-mask-list-fails: the mask list passed the moved Metal5 shape"; exit 1; \
	fi
	@grep "FAIL\|Differing" $(ECO3_MASK_BROKEN)/mask_list.log
	@grep -qx "Differing layers: Metal5.drawing" $(ECO3_MASK_BROKEN)/mask_list.txt \
	    || { echo "eco3-mask-list-fails: the mask list did not name Metal5 alone"; exit 1; }
	@echo "eco3-mask-list-fails: the mask list named Metal5 and failed, as it must"

# See the utilization check fail on a copy whose rows are 5% longer, which
# takes the share more than a point below the specification
check-utilization-low-fails: $(LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_DIR)/broken
	@awk '/^ROW / {$$8 = int($$8 * 1.05)} {print}' $< > $(LAYOUT_DIR)/broken/long_rows.def
	@python3 scripts/check_utilization.py $(LAYOUT_DIR)/broken/long_rows.def $(GDS_LEFS) \
	    > $(LAYOUT_DIR)/broken/utilization.log 2>&1; \
	status=$$?; grep "FAIL\|% of the core" $(LAYOUT_DIR)/broken/utilization.log; \
	if [ $$status = 0 ] || ! grep -q "FAIL utilization of .* is outside" $(LAYOUT_DIR)/broken/utilization.log; then \
	    echo "check-utilization-low-fails: the check missed the longer rows"; exit 1; \
	fi
	@echo "check-utilization-low-fails: the check failed on the larger core, as it must"

# Every own check of release 1.4, the empty marker ECO's layout, counted,
# after make eco3-signoff has left the ECO's drop analysis in
# ECO3_SIGNOFF_OUT. ECO_PARASITICS is passed as it stands, so that the hold
# recovery ECO keeps reading the parasitics of release 1.1.
RELEASE_ECO3_LAYOUT = LAYOUT_DIR=$(ECO3_DIR) SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT) ECO_PARASITICS=$(ECO_PARASITICS) \
    ACTIVITY_NETLIST=$(ECO3_DIR)/final.v ACTIVITY_DIR=build/activity_eco3 \
    ANTENNA_GDS=$(ECO3_DIR)/whitebeam.gds ANTENNA_DEF=$(ECO3_DIR)/final.def ANTENNA_DIR=build/antenna_eco3 \
    HANDOFF_DIR=build/handoff_eco3 HANDOFF_SPARE_LIST=$(ECO3_SPARE_LIST)

release-checks-eco3:
	$(MAKE) --no-print-directory release-checks-eco3-run $(RELEASE_ECO3_LAYOUT)

release-checks-eco3-run:
	scripts/run_checks.sh eco3-equivalence-scan eco3-scan-test eco3-scan-test-fails eco3-xcheck own-checks \
	    check-utilization-low-fails eco3-bist-stuck eco3-latency-check eco3-latency-check-fails \
	    activity activity-items activity-items-fails antenna-strict antenna-strict-fails \
	    handoff handoff-checks handoff-checks-fails eco3-handoff-spares eco3-handoff-spares-fails \
	    eco3-mask-list eco3-mask-list-fails
