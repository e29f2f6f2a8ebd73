# Empty-line marker ECO on the routed layout of release 1.3, in metal alone

ECO3_DIR ?= build/eco3
ECO3_START ?= $(ECO2_DIR)/12_finish.odb
ECO3_RELEASED_DEF ?= $(ECO2_DIR)/final.def
ECO3_OLD_NETLIST ?= $(ECO2_DIR)/final.v
ECO3_TABLE = $(ECO3_PATCH_TABLE)
export ECO3_DIR ECO3_START ECO3_TABLE

# The only net that carries bit 15 of the command has Metal5 wiring, so it
# gains a branch and keeps every released wire
ECO3_HELD_TAPS = u_command_fifo.read_payload[15]

ECO3_COMMON = flow/settings.tcl flow/route_settings.tcl eco/marker/settings.tcl eco/shift/common.tcl \
    tools/layout.mk tools/route.mk
ECO3_INPUTS_table = eco/marker/table.py eco/shift/cones.py $(ECO3_TABLE) $(ECO3_RELEASED_DEF) $(ECO3_OLD_NETLIST) \
    $(ECO3_SPARES) $(ECO2_DIR)/scan_chains.tsv $(ECO2_DIR)/reports/clock_arrivals_slow.tsv
ECO3_INPUTS_0_baseline = eco/shift/0_baseline.tcl eco/common.tcl eco/settings.tcl eco/shift/settings.tcl \
    $(ECO3_START) $(LAYOUT_CONSTRAINTS)
ECO3_INPUTS_1_apply = eco/marker/1_apply.tcl $(ECO3_TABLE) $(ECO3_START) $(ECO3_DIR)/table.done \
    $(ECO3_DIR)/cones.done
ECO3_INPUTS_2_branches = eco/marker/2_branches.tcl $(ECO3_DIR)/1_apply.odb
ECO3_INPUTS_3_route = eco/marker/3_route.tcl eco/marker/fixed_wiring.py $(ECO3_DIR)/2_branches.def
ECO3_INPUTS_4_finish = eco/marker/4_finish.tcl eco/marker/splice.py eco/common.tcl $(ECO3_DIR)/3_route.def \
    $(ECO3_DIR)/1_apply.def
ECO3_INPUTS_5_check = eco/marker/5_check.tcl eco/common.tcl eco/settings.tcl eco/shift/settings.tcl \
    $(ECO3_DIR)/12_finish.odb $(ECO3_DIR)/reports/baseline_slacks.tsv $(LAYOUT_CONSTRAINTS)
ECO3_STAGES = table 0_baseline 1_apply 2_branches 3_route 4_finish 5_check

# Sum a stage's inputs and touch the sum only when it changes
# $(call eco3_sum,STAGE)
eco3_sum = mkdir -p $(ECO3_DIR)/logs; \
    { sha256sum $(ECO3_COMMON) $(ECO3_INPUTS_$(1)) && echo "$(layout_version)"; } > $(ECO3_DIR)/$(1).sum.new \
        || exit 1; \
    if cmp -s $(ECO3_DIR)/$(1).sum $(ECO3_DIR)/$(1).sum.new; then rm $(ECO3_DIR)/$(1).sum.new; \
    else mv $(ECO3_DIR)/$(1).sum.new $(ECO3_DIR)/$(1).sum; echo "eco3: inputs of $(1) changed"; fi

$(foreach stage,$(ECO3_STAGES), \
    $(eval $(ECO3_DIR)/$(stage).sum: layout-force $(ECO3_INPUTS_$(stage)) ; @$$(call eco3_sum,$(stage))))

# Run a layout stage with its log and run time
# $(call eco3_stage,SCRIPT,STAGE,TARGET)
eco3_stage = echo "eco3: running $(2)"; \
    start=$$(date +%s); \
    $(call layout_step,$(1),$(ECO3_DIR)/logs/$(2).log,$(3)); \
    echo "$(2) $$(( $$(date +%s) - start )) s" > $(ECO3_DIR)/logs/$(2).seconds

.PHONY: eco3 eco3-table-fails eco3-signoff eco3-signoff-run eco3-frozen

# Run the ECO through the GDS, the routed report and the picture
eco3: $(ECO3_DIR)/5_check.done $(ECO3_DIR)/final_cones.done
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO3_DIR) $(ECO3_DIR)/report_route.done $(ECO3_DIR)/whitebeam.gds \
	    $(ECO3_DIR)/route.png
	$(MAKE) --no-print-directory $(ECO3_DIR)/eco.png

# Check the patch table on the released layout, and write the chain file and
# the spare list of the ECO
$(ECO3_DIR)/table.done: $(ECO3_DIR)/table.sum
	python3 eco/marker/table.py --table $(ECO3_TABLE) --def $(ECO3_RELEASED_DEF) --netlist $(ECO3_OLD_NETLIST) \
	    $(addprefix --lib ,$(CONE_LIBS)) --spares $(ECO3_SPARES) --chains $(ECO2_DIR)/scan_chains.tsv \
	    --clock-table $(ECO2_DIR)/reports/clock_arrivals_slow.tsv --reach 210 --window 0.10 --fanout 8 \
	    $(addprefix --held-tap ,$(ECO3_HELD_TAPS)) --out-dir $(ECO3_DIR) \
	    > $(ECO3_DIR)/logs/table.log 2>&1 || { grep FAIL $(ECO3_DIR)/logs/table.log; exit 1; }
	@grep -v "^table: reading" $(ECO3_DIR)/logs/table.log
	@touch $@

# Compare the new synthesized netlist with release 1.3's, register by
# register, with the two new registers on their spare flip-flops: exactly one
# endpoint may change
$(ECO3_DIR)/cones.done: $(ECO3_SYNTH_NETLIST) $(ECO3_OLD_NETLIST) $(ECO3_TABLE) $(ECO3_SPARES) eco/shift/cones.py
	@mkdir -p $(ECO3_DIR)/logs
	python3 eco/shift/cones.py --old $(ECO3_OLD_NETLIST) --new $(ECO3_SYNTH_NETLIST) $(CONE_FLAGS) \
	    --spares $(ECO3_SPARES) --map $(ECO3_TABLE) --expect-changed 1 --expect-registers 2 \
	    --out $(ECO3_DIR)/cones.json > $(ECO3_DIR)/logs/cones.log 2>&1 || { grep FAIL $(ECO3_DIR)/logs/cones.log; exit 1; }
	@grep "^cones: \(new register\|changed\|[0-9]\)" $(ECO3_DIR)/logs/cones.log
	@touch $@

# Time the released layout on the check's own extraction
$(ECO3_DIR)/reports/baseline_slacks.tsv: $(ECO3_DIR)/0_baseline.sum
	@export ECO2_DIR=$(ECO3_DIR) ECO2_START=$(ECO3_START); $(call eco3_stage,eco/shift/0_baseline.tcl,0_baseline,$@)

# Move the listed pins to their nets
$(ECO3_DIR)/1_apply.odb $(ECO3_DIR)/1_apply.def &: $(ECO3_DIR)/1_apply.sum
	@$(call eco3_stage,eco/marker/1_apply.tcl,1_apply,$(ECO3_DIR)/1_apply.odb)

# Give each new pin of a kept net a branch net, in a scratch copy
$(ECO3_DIR)/2_branches.def: $(ECO3_DIR)/2_branches.sum
	@$(call eco3_stage,eco/marker/2_branches.tcl,2_branches,$@)

# Route the changed nets with every other net's wiring fixed
$(ECO3_DIR)/3_route.def: $(ECO3_DIR)/3_route.sum
	python3 eco/marker/fixed_wiring.py $(ECO3_DIR)/2_branches.def $(ECO3_DIR)/reports/routed_nets.txt \
	    $(ECO3_DIR)/2_branches_fixed.def --loose $(ECO3_DIR)/reports/branch_parents.txt
	@$(call eco3_stage,eco/marker/3_route.tcl,3_route,$@)

# Splice the new wiring into the patched layout and write the finished one
$(ECO3_DIR)/12_finish.odb: $(ECO3_DIR)/4_finish.sum
	python3 eco/marker/splice.py --patched $(ECO3_DIR)/1_apply.def --routed $(ECO3_DIR)/3_route.def \
	    --nets $(ECO3_DIR)/reports/routed_nets.txt --branches $(ECO3_DIR)/reports/branches.tsv \
	    --out $(ECO3_DIR)/4_splice.def
	@$(call eco3_stage,eco/marker/4_finish.tcl,4_finish,$@)

# Time the finished layout on its own extraction
$(ECO3_DIR)/5_check.done: $(ECO3_DIR)/5_check.sum
	@$(call eco3_stage,eco/marker/5_check.tcl,5_check,$@)
	@touch $@

# Compare the finished layout's netlist with the new synthesized one, with
# each used spare flip-flop standing for its register
$(ECO3_DIR)/final_cones.done: $(ECO3_DIR)/12_finish.odb $(ECO3_SYNTH_NETLIST) eco/shift/cones.py $(ECO3_TABLE)
	python3 eco/shift/cones.py --old $(ECO3_SYNTH_NETLIST) --new $(ECO3_DIR)/final.v $(CONE_FLAGS) \
	    --spares $(ECO3_SPARES) --map $(ECO3_TABLE) --expect-same 'spare_*' \
	    > $(ECO3_DIR)/logs/final_cones.log 2>&1 || { grep "differs\|FAIL\|register" $(ECO3_DIR)/logs/final_cones.log | head -20; exit 1; }
	@tail -1 $(ECO3_DIR)/logs/final_cones.log
	@touch $@

# Mark the used spares and the new wires on a picture of the finished layout
$(ECO3_DIR)/eco.png: $(ECO3_DIR)/whitebeam.gds $(ECO3_DIR)/spares.tsv $(ECO3_DIR)/3_route.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO3_DIR)/whitebeam.gds $(ECO3_DIR)/spares.tsv $(ECO3_DIR)/3_route.def \
	    $(ECO3_DIR)/reports/routed_nets.txt $@

# Run the table check on a broken copy of the table, which must fail with the
# message that the shell variable expected holds
# $(call eco3_table_fails,CASE)
eco3_table_fails = python3 eco/marker/table.py --table $(ECO3_DIR)/broken/$(1).tsv --def $(ECO3_RELEASED_DEF) \
        --netlist $(ECO3_OLD_NETLIST) $(addprefix --lib ,$(CONE_LIBS)) --spares $(ECO3_SPARES) \
        --chains $(ECO2_DIR)/scan_chains.tsv --clock-table $(ECO2_DIR)/reports/clock_arrivals_slow.tsv \
        --reach 210 --window 0.10 --fanout 8 $(addprefix --held-tap ,$(ECO3_HELD_TAPS)) \
        --out-dir $(ECO3_DIR)/broken/$(1) > $(ECO3_DIR)/broken/$(1).log 2>&1; \
    status=$$?; grep FAIL $(ECO3_DIR)/broken/$(1).log; \
    if [ $$status = 0 ] || ! grep -qE "$$expected" $(ECO3_DIR)/broken/$(1).log; then \
        echo "eco3-table-fails: the check missed the broken table $(1)"; exit 1; \
    fi

# See the table check stop on a spare that lies too far from its load, and on
# a flip-flop clocked from a leaf behind a clock gate
eco3-table-fails: $(ECO3_DIR)/table.done
	@mkdir -p $(ECO3_DIR)/broken
	@sed 's/^spare_21_mux2_1\t/spare_0_mux2_1\t/' $(ECO3_TABLE) > $(ECO3_DIR)/broken/far.tsv
	@expected="FAIL, spare_0_mux2_1 lies .* beyond 210 um"; $(call eco3_table_fails,far)
	@sed 's/\tCLK\tclknet_leaf_101__00642_\t/\tCLK\tclknet_leaf_0__00903_\t/' $(ECO3_TABLE) > $(ECO3_DIR)/broken/gated.tsv
	@expected="FAIL, clock leaf clknet_leaf_0__00903_ .* not the clock pad through buffers alone"; \
	$(call eco3_table_fails,gated)
	@echo "eco3-table-fails: the check stopped on the far spare and on the gated leaf, as it must"

# Judge the held layers of a routed trial alone
ECO3_FROZEN_OUT ?= build/signoff/eco3_frozen
eco3-frozen: $(ECO3_DIR)/12_finish.odb
	signoff run signoff/whitebeam_eco3.toml --only frozen --out $(ECO3_FROZEN_OUT)

# Sign off the ECO's layout
ECO3_SIGNOFF_OUT ?= build/signoff/eco3
eco3-signoff: eco3
	$(MAKE) --no-print-directory eco3-signoff-run

eco3-signoff-run:
	signoff run signoff/whitebeam_eco3.toml --out $(ECO3_SIGNOFF_OUT) -j $(SIGNOFF_SHARE) $(SIGNOFF_FLAGS)

# Own checks of release 1.4
-include eco/marker/release.mk
