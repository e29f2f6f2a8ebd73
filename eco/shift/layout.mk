# Output shift ECO on the routed layout of release 1.2

ECO2_START ?= $(ECO_DIR)/12_finish.odb
ECO2_OLD_NETLIST ?= $(ECO_DIR)/final.v
ECO2_NETLIST ?= $(ECO2_DIR)/synth/whitebeam.v
ECO2_CHAINS ?= build/layout/scan_chains.tsv
export ECO2_DIR ECO2_START ECO2_CHAINS

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CONE_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CONE_FLAGS = $(addprefix --lib ,$(CONE_LIBS)) --zero test_scan_en --zero test_mode

ECO2_COMMON = flow/settings.tcl flow/common.tcl flow/route_settings.tcl eco/settings.tcl eco/common.tcl \
    eco/shift/settings.tcl eco/shift/common.tcl tools/layout.mk tools/route.mk
ECO2_INPUTS_cones = eco/shift/cones.py $(ECO2_OLD_NETLIST) $(ECO2_NETLIST)
ECO2_INPUTS_0_baseline = eco/shift/0_baseline.tcl $(ECO2_START) $(LAYOUT_CONSTRAINTS)
ECO2_INPUTS_1_patch = eco/shift/1_patch.tcl $(ECO2_DIR)/cones.tcl $(ECO2_START) $(ECO2_CHAINS) \
    $(ECO2_DIR)/reports/baseline_slacks.tsv $(ECO2_DIR)/reports/baseline_clock_arrivals.tsv
ECO2_INPUTS_2_spares = eco/shift/2_spares.tcl $(ECO2_DIR)/1_patch.odb
ECO2_INPUTS_3_route = eco/shift/3_route.tcl $(ECO2_DIR)/2_spares.odb $(ECO2_DIR)/touched_nets.txt
ECO2_INPUTS_4_finish = eco/shift/4_finish.tcl $(ECO2_DIR)/3_route.odb
ECO2_INPUTS_5_check = eco/shift/5_check.tcl $(ECO2_DIR)/12_finish.odb $(ECO2_DIR)/reports/baseline_slacks.tsv \
    $(LAYOUT_CONSTRAINTS)

# Sum a stage's inputs and touch the sum only when it changes
# $(call eco2_sum,STAGE)
eco2_sum = mkdir -p $(ECO2_DIR)/logs; \
    { sha256sum $(ECO2_COMMON) $(ECO2_INPUTS_$(1)) && echo "$(layout_version)"; } > $(ECO2_DIR)/$(1).sum.new \
        || exit 1; \
    if cmp -s $(ECO2_DIR)/$(1).sum $(ECO2_DIR)/$(1).sum.new; then rm $(ECO2_DIR)/$(1).sum.new; \
    else mv $(ECO2_DIR)/$(1).sum.new $(ECO2_DIR)/$(1).sum; echo "eco2: inputs of $(1) changed"; fi

$(foreach stage,cones 0_baseline 1_patch 2_spares 3_route 4_finish 5_check, \
    $(eval $(ECO2_DIR)/$(stage).sum: layout-force $(ECO2_INPUTS_$(stage)) ; @$$(call eco2_sum,$(stage))))

# Run a stage with its log and run time
# $(call eco2_stage,STAGE,TARGET)
eco2_stage = echo "eco2: running $(1)"; \
    start=$$(date +%s); \
    $(call layout_step,eco/shift/$(1).tcl,$(ECO2_DIR)/logs/$(1).log,$(2)); \
    echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO2_DIR)/logs/$(1).seconds

.PHONY: eco2 eco2-cones-fails eco2-signoff eco2-signoff-run

# Run the ECO through the GDS, the routed report and the picture
eco2: $(ECO2_DIR)/5_check.done $(ECO2_DIR)/final_cones.done
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO2_DIR) $(ECO2_DIR)/report_route.done $(ECO2_DIR)/whitebeam.gds \
	    $(ECO2_DIR)/route.png
	$(MAKE) --no-print-directory $(ECO2_DIR)/spares.png

# Compare the new netlist with the released one, register by register
$(ECO2_DIR)/cones.json $(ECO2_DIR)/cones.tcl &: $(ECO2_DIR)/cones.sum
	@mkdir -p $(ECO2_DIR)/logs
	python3 eco/shift/cones.py --old $(ECO2_OLD_NETLIST) --new $(ECO2_NETLIST) $(CONE_FLAGS) --out $(ECO2_DIR)/cones.json \
	    > $(ECO2_DIR)/logs/cones.log 2>&1 || { tail -3 $(ECO2_DIR)/logs/cones.log; rm -f $(ECO2_DIR)/cones.json $(ECO2_DIR)/cones.tcl; exit 1; }
	@grep "^cones: [0-9]" $(ECO2_DIR)/logs/cones.log

# Time the released layout on the check's own extraction
$(ECO2_DIR)/reports/baseline_slacks.tsv $(ECO2_DIR)/reports/baseline_clock_arrivals.tsv &: $(ECO2_DIR)/0_baseline.sum
	@$(call eco2_stage,0_baseline,$(ECO2_DIR)/reports/baseline_slacks.tsv $(ECO2_DIR)/reports/baseline_clock_arrivals.tsv)

# Replace the cones, hang the new flip-flops on their trees and chains
$(ECO2_DIR)/1_patch.odb $(ECO2_DIR)/touched_nets.txt $(ECO2_DIR)/scan_chains.tsv &: $(ECO2_DIR)/1_patch.sum
	@$(call eco2_stage,1_patch,$(ECO2_DIR)/1_patch.odb)

# Place the spare cells
$(ECO2_DIR)/2_spares.odb $(ECO2_DIR)/spares.tsv &: $(ECO2_DIR)/2_spares.sum
	@$(call eco2_stage,2_spares,$(ECO2_DIR)/2_spares.odb)

# Route the touched nets
$(ECO2_DIR)/3_route.odb: $(ECO2_DIR)/3_route.sum
	@$(call eco2_stage,3_route,$@)

# Fill and write the finished layout
$(ECO2_DIR)/12_finish.odb: $(ECO2_DIR)/4_finish.sum
	@$(call eco2_stage,4_finish,$@)

# Time the finished layout on its own extraction
$(ECO2_DIR)/5_check.done: $(ECO2_DIR)/5_check.sum
	@$(call eco2_stage,5_check,$@)
	@touch $@

# Compare the finished layout's netlist with the new synthesized one: every
# endpoint must have the same function, and only the spare flip-flops may be
# registers that synthesis does not have
$(ECO2_DIR)/final_cones.done: $(ECO2_DIR)/12_finish.odb $(ECO2_NETLIST) eco/shift/cones.py
	python3 eco/shift/cones.py --old $(ECO2_NETLIST) --new $(ECO2_DIR)/final.v $(CONE_FLAGS) --expect-same 'spare_*' \
	    > $(ECO2_DIR)/logs/final_cones.log 2>&1 || { grep "differs\|FAIL\|register" $(ECO2_DIR)/logs/final_cones.log | head -20; exit 1; }
	@tail -1 $(ECO2_DIR)/logs/final_cones.log
	@touch $@

# See the comparison stop on a new netlist in which one register of the
# released one has another name
eco2-cones-fails: $(ECO2_NETLIST)
	@mkdir -p $(ECO2_DIR)/broken
	@sed 's/\\u_core\.u_output_formatter\.kind_late\[1\]/\\u_core.u_output_formatter.kind_later[1]/' \
	    $(ECO2_NETLIST) > $(ECO2_DIR)/broken/renamed.v
	@if python3 eco/shift/cones.py --old $(ECO2_OLD_NETLIST) --new $(ECO2_DIR)/broken/renamed.v $(CONE_FLAGS) \
	        --out $(ECO2_DIR)/broken/cones.json > $(ECO2_DIR)/broken/cones.log 2>&1; then \
	    echo "eco2-cones-fails: the comparison passed a netlist with a renamed register"; exit 1; \
	fi
	@grep "FAIL" $(ECO2_DIR)/broken/cones.log
	@grep -q "missing from the new one, first u_core.u_output_formatter.kind_late\[1\]" $(ECO2_DIR)/broken/cones.log \
	    || { echo "eco2-cones-fails: the comparison failed for another reason"; exit 1; }
	@echo "eco2-cones-fails: the comparison stopped on the renamed register, as it must"

# Sign off the ECO's layout
ECO2_SIGNOFF_OUT ?= build/signoff/eco2
eco2-signoff: eco2
	$(MAKE) --no-print-directory eco2-signoff-run

eco2-signoff-run:
	signoff run signoff/whitebeam_eco2.toml --out $(ECO2_SIGNOFF_OUT) -j $(SIGNOFF_SHARE) $(SIGNOFF_FLAGS)
