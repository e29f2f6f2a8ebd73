# Release checks

# Spare list formats
SPARE_HEADER = instance\tmaster\tx_um\ty_um\tcluster
SPARE_USE_HEADER = $(SPARE_HEADER)\tuse
SPARE_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Write the header and the unused rows of a spare list with a use column in
# the scan test's five columns
# $(call unused_spares,PREFIX,SPARE LIST,OUT)
unused_spares = awk -F'\t' -v OFS='\t' -v out=$(3) \
    'FNR == 1 && $$0 != "$(SPARE_USE_HEADER)" {print "$(1) spares: FAIL, unexpected header " $$0; bad = 1; exit} \
    FNR > 1 && (NF != 6 || $$6 == "") {print "$(1) spares: FAIL, no use on line " FNR; bad = 1; exit} \
    FNR > 1 {rows++} \
    FNR == 1 || $$6 == "unused" {print $$1, $$2, $$3, $$4, $$5 > out; unused += (FNR > 1)} \
    END {if (bad) exit 1; if (rows == 0) {print "$(1) spares: FAIL, the list names no spare cell"; exit 1} \
        printf "$(1) spares: %d of %d listed spare cells unused in $(2)\n", unused, rows}' $(2)

# Awk condition for a row of an unused spare in the release's spare list
# $(call unused_row,VARIABLES)
unused_row = FNR > 1$(if $(filter none,$($(1)_SPARE_USE)),, && $$6 == "unused")

# Shift through every chain of the release's layout netlist
# $(call scan_shift,VARIABLES,CHAINS,SPARES,WORK)
scan_shift = python3 tests/scan/run.py --netlist $($(1)_LAYOUT_NETLIST) --chains $(2) --spares $(3) --work $(4)

# Run the scan test on one broken input, which must fail with the message
# that the shell variable expected holds
# $(call scan_fails,PREFIX,VARIABLES,CASE,CHAINS,SPARE LIST)
scan_fails = $(if $(filter none,$($(2)_SPARE_USE)), \
        $(call scan_shift,$(2),$(4),$(5),$($(2)_SCAN_BROKEN)/$(3)), \
        $(call unused_spares,$(1),$(5),$($(2)_SCAN_BROKEN)/$(3)_unused.tsv) || exit 1; \
        $(call scan_shift,$(2),$(4),$($(2)_SCAN_BROKEN)/$(3)_unused.tsv,$($(2)_SCAN_BROKEN)/$(3))) \
        > $($(2)_SCAN_BROKEN)/$(3).log 2>&1; \
    status=$$?; grep "FAIL" $($(2)_SCAN_BROKEN)/$(3).log; \
    if [ $$status = 0 ] || ! grep -qF "$$expected" $($(2)_SCAN_BROKEN)/$(3).log; then \
        echo "$(1)-scan-test-fails: the test missed the broken input $(3)"; exit 1; \
    fi

# Drop the first chained flip-flop that SCAN_DROP matches
# $(call scan_drop_chained,PREFIX,VARIABLES)
define scan_drop_chained
@awk -F'\t' 'FNR > 1 && $$3 ~ /$($(2)_SCAN_DROP)/ && !done {done = 1; gsub(/\\/, "", $$3); \
    print $$3 > "$($(2)_SCAN_BROKEN)/dropped.txt"; next} {print}' $($(2)_SCAN_CHAINS) \
    > $($(2)_SCAN_BROKEN)/dropped.tsv
@test -s $($(2)_SCAN_BROKEN)/dropped.txt \
    || { echo "$(1)-scan-test-fails: no $($(2)_SCAN_DROP) flip-flop in $($(2)_SCAN_CHAINS)"; exit 1; }
@echo "$(1)-scan-test-fails: dropped $$(cat $($(2)_SCAN_BROKEN)/dropped.txt) from a copy of the chain file"
@expected="in no chain, first $$(cat $($(2)_SCAN_BROKEN)/dropped.txt)"; \
$(call scan_fails,$(1),$(2),dropped,$($(2)_SCAN_BROKEN)/dropped.tsv,$($(2)_SPARE_LIST))
endef

# Drop the first used spare flip-flop, which must be in a chain
# $(call scan_drop_used,PREFIX,VARIABLES)
define scan_drop_used
@awk -F'\t' 'FNR > 1 && $$6 != "unused" && $$2 ~ /^sg13g2_sdf/ {print $$1; exit}' $($(2)_SPARE_LIST) \
    > $($(2)_SCAN_BROKEN)/used.txt
@test -s $($(2)_SCAN_BROKEN)/used.txt \
    || { echo "$(1)-scan-test-fails: no used spare flip-flop in $($(2)_SPARE_LIST)"; exit 1; }
@awk -F'\t' -v used=$$(cat $($(2)_SCAN_BROKEN)/used.txt) 'FNR > 1 {name = $$3; gsub(/\\/, "", name)} \
    FNR > 1 && name == used {dropped++; next} {print} END {exit !dropped}' $($(2)_SCAN_CHAINS) \
    > $($(2)_SCAN_BROKEN)/dropped.tsv \
    || { echo "$(1)-scan-test-fails: $$(cat $($(2)_SCAN_BROKEN)/used.txt) is in no chain of $($(2)_SCAN_CHAINS)"; exit 1; }
@echo "$(1)-scan-test-fails: dropped $$(cat $($(2)_SCAN_BROKEN)/used.txt) from a copy of the chain file"
@expected="in no chain, first $$(cat $($(2)_SCAN_BROKEN)/used.txt)"; \
$(call scan_fails,$(1),$(2),dropped,$($(2)_SCAN_BROKEN)/dropped.tsv,$($(2)_SPARE_LIST))
endef

# Add the first unused spare flip-flop to the end of chain 7
# $(call scan_chain_spare,PREFIX,VARIABLES)
define scan_chain_spare
@awk -F'\t' '$(call unused_row,$(2)) && $$2 ~ /^sg13g2_sdf/ {print $$1; exit}' $($(2)_SPARE_LIST) \
    > $($(2)_SCAN_BROKEN)/chained.txt
@test -s $($(2)_SCAN_BROKEN)/chained.txt || { echo "$(1)-scan-test-fails: no \
    $(if $(filter none,$($(2)_SPARE_USE)),spare scan,unused spare) flip-flop in $($(2)_SPARE_LIST)"; exit 1; }
@awk -F'\t' -v OFS='\t' -v spare=$$(cat $($(2)_SCAN_BROKEN)/chained.txt) '{print} $$1 == 7 {count++} \
    END {print 7, count, spare, "cmd_clk", "rise"}' $($(2)_SCAN_CHAINS) > $($(2)_SCAN_BROKEN)/chained.tsv
@echo "$(1)-scan-test-fails: added $$(cat $($(2)_SCAN_BROKEN)/chained.txt) to chain 7 of a copy of the chain file"
@expected="in a chain, first $$(cat $($(2)_SCAN_BROKEN)/chained.txt) in chain 7"; \
$(call scan_fails,$(1),$(2),chained,$($(2)_SCAN_BROKEN)/chained.tsv,$($(2)_SPARE_LIST))
endef

# Rename the first unused spare cell in the spare list
# $(call scan_rename_spare,PREFIX,VARIABLES)
define scan_rename_spare
@awk -F'\t' -v OFS='\t' '$(call unused_row,$(2)) && !done {done = 1; $$1 = $$1 "_gone"; \
    print $$1 > "$($(2)_SCAN_BROKEN)/gone.txt"} {print}' $($(2)_SPARE_LIST) > $($(2)_SCAN_BROKEN)/gone.tsv
@echo "$(1)-scan-test-fails: renamed the first $(if $(filter none,$($(2)_SPARE_USE)),,unused )spare cell to \
    $$(cat $($(2)_SCAN_BROKEN)/gone.txt) in a copy of the spare list"
@expected="not in the netlist, first $$(cat $($(2)_SCAN_BROKEN)/gone.txt)"; \
$(call scan_fails,$(1),$(2),gone,$($(2)_SCAN_CHAINS),$($(2)_SCAN_BROKEN)/gone.tsv)
endef

# Call the used spare flip-flop unused in the spare list
# $(call scan_mark_used,PREFIX,VARIABLES)
define scan_mark_used
@awk -F'\t' -v OFS='\t' -v used=$$(cat $($(2)_SCAN_BROKEN)/used.txt) 'FNR > 1 && $$1 == used {$$6 = "unused"} \
    {print}' $($(2)_SPARE_LIST) > $($(2)_SCAN_BROKEN)/marked.tsv
@echo "$(1)-scan-test-fails: called $$(cat $($(2)_SCAN_BROKEN)/used.txt) unused in a copy of the spare list"
@expected="in a chain, first $$(cat $($(2)_SCAN_BROKEN)/used.txt) in chain"; \
$(call scan_fails,$(1),$(2),marked,$($(2)_SCAN_CHAINS),$($(2)_SCAN_BROKEN)/marked.tsv)
endef

# Hold the handed-off spare list to the hand-off netlist: every listed cell
# must be there, with its listed master
# $(call spares_in_netlist,SPARE LIST,NETLIST)
spares_in_netlist = awk -v netlist=$(2) 'FNR == NR {if (FNR == 1) header = $$0; else {order[++rows] = $$1; master[$$1] = $$2}; next} \
    {name = $$2; sub(/^\\/, "", name); sub(/\(.*/, "", name)} name in master {found[name] = $$1} \
    END {if (header != "$(SPARE_HEADER)") {print "handoff spares: FAIL, unexpected header " header; \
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

# Hold a handed-off spare list with a use column to the hand-off netlist:
# every listed cell must be there with its listed master, an unused one with
# every input on a tie cell, and a used one with no input open or tied and an
# output connected. The cells' pin directions come from their LEF.
# $(call spares_in_use,SPARE LIST,NETLIST)
spares_in_use = awk -v lef=$(SPARE_LEF) -v list=$(1) -v netlist=$(2) \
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
    END {if (header != "$(SPARE_USE_HEADER)") {print "handoff spares: FAIL, unexpected header " header; exit 1} \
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
    exit (faults > 0 || rows == 0)}' $(SPARE_LEF) FS='\t' $(1) FS=' ' $(2)

# Spare cells that the hand-off failure test changes, by the use column
handoff_broken_count_none = 2
handoff_broken_count_unused = 3
handoff_broken_count_used = 4
handoff_broken_words_none = both
handoff_broken_words_unused = all three
handoff_broken_words_used = all four
handoff_missing_none = no spare scan flip-flop in $(HANDOFF_SPARES)
handoff_missing_unused = $(HANDOFF_SPARES) lacks an unused spare flip-flop or logic spare
handoff_missing_used = $(HANDOFF_SPARES) lacks a used or unused spare flip-flop or logic spare

# Copy the handed-off list with the first used spare flip-flop called unused,
# the first unused logic spare put to use, the first unused spare flip-flop
# at another drive strength and the last spare cell renamed, as far as the
# list's use column allows, and write the messages that the check must give
# $(call handoff_break_spares,VARIABLES)
handoff_break_spares = awk -F'\t' -v OFS='\t' -v expected=$(HANDOFF_BROKEN)/spares_expected.txt \
    -v use_column=$(if $(filter none,$($(1)_SPARE_USE)),0,1) -v in_use=$(if $(filter used,$($(1)_SPARE_USE)),1,0) \
    '{listed = use_column ? $$6 : "unused"} \
    in_use && FNR > 1 && listed != "unused" && $$2 ~ /^sg13g2_sdf/ && !used {used = 1; $$6 = "unused"; \
        print $$1 " is unused, but" > expected} \
    use_column && FNR > 1 && listed == "unused" && $$2 !~ /^sg13g2_(sdf|tie)/ && !logic {logic = 1; $$6 = "logic"; \
        print $$1 " serves logic, but" > expected} \
    FNR > 1 && listed == "unused" && $$2 ~ /^sg13g2_sdf/ && !other {other = 1; \
        wrong = $$2 == "sg13g2_sdfrbpq_2" ? "sg13g2_sdfrbpq_1" : "sg13g2_sdfrbpq_2"; \
        print $$1 " is " $$2 ", the list gives " wrong > expected; $$2 = wrong} \
    {line[NR] = $$0} \
    END {sub(/\t/, "_gone\t", line[NR]); split(line[NR], field, "\t"); print field[1] " is not in the netlist" > expected; \
    for (k = 1; k <= NR; k++) print line[k]}' $(HANDOFF_SPARES) > $(HANDOFF_BROKEN)/spares.tsv

# See the hand-off spare check fail on the changed copy
# $(call handoff_spares_fails,PREFIX,VARIABLES)
define handoff_spares_fails
@test -n "$(HANDOFF_SPARES)" || { echo "handoff spares: FAIL, HANDOFF_SPARE_LIST names no spare list"; exit 1; }
@mkdir -p $(HANDOFF_BROKEN)
@$(call handoff_break_spares,$(2))
@test "$$(wc -l < $(HANDOFF_BROKEN)/spares_expected.txt)" = $(handoff_broken_count_$($(2)_SPARE_USE)) \
    || { echo "$(1)-handoff-spares-fails: $(handoff_missing_$($(2)_SPARE_USE))"; exit 1; }
@sed 's/^/$(1)-handoff-spares-fails: expecting /' $(HANDOFF_BROKEN)/spares_expected.txt
@if $(call $($(2)_SPARE_CHECK),$(HANDOFF_BROKEN)/spares.tsv,$(HANDOFF_NETLIST)) > $(HANDOFF_BROKEN)/spares.log; then \
    echo "$(1)-handoff-spares-fails: the check passed the changed spare list"; exit 1; \
fi
@grep FAIL $(HANDOFF_BROKEN)/spares.log
@while read -r message; do \
    grep -qF "FAIL, $$message" $(HANDOFF_BROKEN)/spares.log \
        || { echo "$(1)-handoff-spares-fails: the check missed that $$message"; exit 1; }; \
done < $(HANDOFF_BROKEN)/spares_expected.txt
@echo "$(1)-handoff-spares-fails: the check failed on $(handoff_broken_words_$($(2)_SPARE_USE)) changed spare cells, \
    as it must"
endef

# Targets PREFIX-* of one release from its values VARIABLES_*, which the
# release sets before this file is read:
#   DIR            patched sources, with design.json
#   LAYOUT_DIR     finished layout, with scan_chains.tsv and spares.tsv
#   SYNTH_NETLIST  synthesized netlist
#   SIGNOFF_OUT    sign-off output with the drop analysis
#   SPARE_USE      none (the spare list has no use column), unused (every
#                  spare is unused) or used (some spares serve a function)
#   SCAN_DROP      awk pattern of the chained flip-flop that the scan failure
#                  test drops, where SPARE_USE is not used
#   CHECKS         counted list of release-checks-PREFIX
#   MAKE_VARS      further make variables of every check, such as a grade's
#                  own layout settings (optional)
# The netlist, chain file, spare list and work folders have defaults below.
# $(call release_checks,PREFIX,VARIABLES)
define release_checks
$$(foreach name,DIR LAYOUT_DIR SYNTH_NETLIST SIGNOFF_OUT SPARE_USE CHECKS, \
    $$(if $$($(2)_$$(name)),,$$(error release checks: $(2)_$$(name) is not set)))
ifeq ($$(filter none unused used,$$($(2)_SPARE_USE)),)
$$(error release checks: $(2)_SPARE_USE is $$($(2)_SPARE_USE), not none, unused or used)
endif
ifneq ($$($(2)_SPARE_USE),used)
ifeq ($$($(2)_SCAN_DROP),)
$$(error release checks: $(2)_SCAN_DROP is not set)
endif
endif

$(2)_LAYOUT_NETLIST ?= $$($(2)_EQ_LAYOUT_NETLIST)
$(2)_SCAN_CHAINS ?= $$($(2)_LAYOUT_DIR)/scan_chains.tsv
$(2)_SPARE_LIST ?= $$($(2)_LAYOUT_DIR)/spares.tsv
$(2)_SCAN_WORK ?= build/tb/scan_$(1)
$(2)_SCAN_BROKEN = $$($(2)_SCAN_WORK)/broken
$(2)_XCHECK_WORK ?= build/tb/xcheck_$(1)
$(2)_ACTIVITY_DIR ?= build/activity_$(1)
$(2)_ANTENNA_DIR ?= build/antenna_$(1)
$(2)_HANDOFF_DIR ?= build/handoff_$(1)
ifeq ($$($(2)_SPARE_USE),none)
$(2)_SCAN_SPARES = $$($(2)_SPARE_LIST)
$(2)_SPARE_CHECK = spares_in_netlist
else
$(2)_SCAN_SPARES = $$($(2)_SCAN_WORK)/unused_spares.tsv
$(2)_SPARE_CHECK = spares_in_use
endif

.PHONY: release-checks-$(1) release-checks-$(1)-run $(1)-scan-test $(1)-scan-test-fails $(1)-xcheck
.PHONY: $(1)-handoff-spares $(1)-handoff-spares-fails

# Shift through all chains, naming the unused spares alone: a used spare
# flip-flop must be in a chain like any other register
$(1)-scan-test: $$($(2)_LAYOUT_NETLIST) $$($(2)_SCAN_CHAINS) $$($(2)_SPARE_LIST)
ifneq ($$($(2)_SPARE_USE),none)
	@mkdir -p $$($(2)_SCAN_WORK)
	@$$(call unused_spares,$(1),$$($(2)_SPARE_LIST),$$($(2)_SCAN_SPARES))
endif
	$$(call scan_shift,$(2),$$($(2)_SCAN_CHAINS),$$($(2)_SCAN_SPARES),$$($(2)_SCAN_WORK))

# See the test fail on a chain file without a flip-flop that belongs in it,
# on one with an unused spare flip-flop at the end of chain 7, on a spare
# list that names a cell the netlist lacks, and where spares are in use on
# one that calls the used spare flip-flop unused
$(1)-scan-test-fails: $$($(2)_LAYOUT_NETLIST) $$($(2)_SCAN_CHAINS) $$($(2)_SPARE_LIST)
	@mkdir -p $$($(2)_SCAN_BROKEN)
	@rm -f $$(addprefix $$($(2)_SCAN_BROKEN)/,dropped.txt used.txt chained.txt gone.txt)
ifeq ($$($(2)_SPARE_USE),used)
	$$(call scan_drop_used,$(1),$(2))
else
	$$(call scan_drop_chained,$(1),$(2))
endif
	$$(call scan_chain_spare,$(1),$(2))
	$$(call scan_rename_spare,$(1),$(2))
ifeq ($$($(2)_SPARE_USE),used)
	$$(call scan_mark_used,$(1),$(2))
endif
	@echo "$(1)-scan-test-fails: the test failed on every broken input, as it must"

# No control output unknown after reset, in the patched RTL and both netlists
$(1)-xcheck: $$($(2)_DIR)/design.json $$($(2)_SYNTH_NETLIST) $$($(2)_LAYOUT_NETLIST)
	python3 tests/xcheck/run.py --design $$($(2)_DIR)/design.json --netlist $$($(2)_SYNTH_NETLIST) \
	    --netlist $$($(2)_LAYOUT_NETLIST) --work $$($(2)_XCHECK_WORK)

$(1)-handoff-spares: $$(HANDOFF_NETLIST) $$(HANDOFF_SPARES)
	@test -n "$$(HANDOFF_SPARES)" || { echo "handoff spares: FAIL, HANDOFF_SPARE_LIST names no spare list"; exit 1; }
	@$$(call $$($(2)_SPARE_CHECK),$$(HANDOFF_SPARES),$$(HANDOFF_NETLIST))

$(1)-handoff-spares-fails: $$(HANDOFF_NETLIST) $$(HANDOFF_SPARES)
	$$(call handoff_spares_fails,$(1),$(2))

# Every own check of the release, counted, after its sign-off has left the
# drop analysis in SIGNOFF_OUT. ECO_PARASITICS is passed as it stands, so
# that the hold recovery ECO keeps reading the parasitics of release 1.1.
RELEASE_$(2)_LAYOUT = LAYOUT_DIR=$$($(2)_LAYOUT_DIR) SIGNOFF_OUT=$$($(2)_SIGNOFF_OUT) \
    ECO_PARASITICS=$$(ECO_PARASITICS) ACTIVITY_NETLIST=$$($(2)_LAYOUT_DIR)/final.v \
    ACTIVITY_DIR=$$($(2)_ACTIVITY_DIR) ANTENNA_GDS=$$($(2)_LAYOUT_DIR)/whitebeam.gds \
    ANTENNA_DEF=$$($(2)_LAYOUT_DIR)/final.def ANTENNA_DIR=$$($(2)_ANTENNA_DIR) \
    HANDOFF_DIR=$$($(2)_HANDOFF_DIR) HANDOFF_SPARE_LIST=$$($(2)_SPARE_LIST) $$($(2)_MAKE_VARS)

release-checks-$(1):
	$$(MAKE) --no-print-directory release-checks-$(1)-run $$(RELEASE_$(2)_LAYOUT)

release-checks-$(1)-run:
	scripts/run_checks.sh $$($(2)_CHECKS)
endef

# Every release that named itself in RELEASES as PREFIX:VARIABLES. The hand-off
# rules must be read first, so this file comes after every release's own.
$(foreach release,$(RELEASES), \
    $(eval $(call release_checks,$(firstword $(subst :, ,$(release))),$(lastword $(subst :, ,$(release))))))
