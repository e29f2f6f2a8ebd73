# Hold cell recovery ECO on the routed layout of release 1.1

ECO_DIR ?= build/eco
ECO_START ?= build/layout/12_finish.odb
ECO_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SPEF = $(addprefix $(ECO_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
export ECO_DIR ECO_START ECO_PARASITICS

ECO_COMMON = flow/settings.tcl flow/common.tcl flow/route_settings.tcl eco/settings.tcl eco/common.tcl \
    tools/layout.mk tools/route.mk
ECO_INPUTS_1_recover = eco/1_recover.tcl $(ECO_START) $(LAYOUT_CONSTRAINTS)
ECO_INPUTS_2_route = eco/2_route.tcl $(ECO_DIR)/1_recover.odb $(ECO_DIR)/touched_nets.txt
ECO_INPUTS_3_finish = eco/3_finish.tcl $(ECO_DIR)/2_route.odb
ECO_INPUTS_4_check = eco/4_check.tcl $(ECO_DIR)/12_finish.odb $(ECO_DIR)/reports/hold_before.tsv \
    $(LAYOUT_CONSTRAINTS)

# Sum a stage's inputs and touch the sum only when it changes. The
# parasitics are summed without their date line, which every extraction
# renews.
# $(call eco_sum,STAGE,SPEF FILES)
eco_sum = mkdir -p $(ECO_DIR)/logs; \
    { sha256sum $(ECO_COMMON) $(ECO_INPUTS_$(1)) && \
      for spef in $(2); do grep -v '^\*DATE' $$spef | sha256sum | sed "s|-$$|$$spef|"; done && \
      echo "$(layout_version)"; } > $(ECO_DIR)/$(1).sum.new || exit 1; \
    if cmp -s $(ECO_DIR)/$(1).sum $(ECO_DIR)/$(1).sum.new; then rm $(ECO_DIR)/$(1).sum.new; \
    else mv $(ECO_DIR)/$(1).sum.new $(ECO_DIR)/$(1).sum; echo "eco: inputs of $(1) changed"; fi

.PHONY: eco eco-signoff eco-signoff-run eco-report

# Run the ECO through the GDS, the routed report and the picture, with the
# flow's own rules for the steps after routing
eco: $(ECO_DIR)/4_check.done
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) $(ECO_DIR)/report_route.done $(ECO_DIR)/whitebeam.gds \
	    $(ECO_DIR)/route.png

# The parasitics come from the whole sign-off of the released layout
$(ECO_SPEF):
	@echo "eco: $@ is missing; make signoff runs the sign-off of release 1.1 that extracts it"
	@exit 1

$(ECO_DIR)/1_recover.sum: layout-force $(ECO_INPUTS_1_recover) $(ECO_SPEF)
	@$(call eco_sum,1_recover,$(ECO_SPEF))

$(ECO_DIR)/2_route.sum: layout-force $(ECO_INPUTS_2_route)
	@$(call eco_sum,2_route,)

$(ECO_DIR)/3_finish.sum: layout-force $(ECO_INPUTS_3_finish)
	@$(call eco_sum,3_finish,)

$(ECO_DIR)/4_check.sum: layout-force $(ECO_INPUTS_4_check)
	@$(call eco_sum,4_check,)

# Run an ECO stage with its log and run time
# $(call eco_stage,STAGE,TARGET)
eco_stage = echo "eco: running $(1)"; \
    start=$$(date +%s); \
    $(call layout_step,eco/$(1).tcl,$(ECO_DIR)/logs/$(1).log,$(2)); \
    echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_DIR)/logs/$(1).seconds

# Remove and downsize hold cells and remove diodes
$(ECO_DIR)/1_recover.odb $(ECO_DIR)/touched_nets.txt $(ECO_DIR)/reports/hold_before.tsv &: $(ECO_DIR)/1_recover.sum
	@$(call eco_stage,1_recover,$(ECO_DIR)/1_recover.odb)

# Route the touched nets
$(ECO_DIR)/2_route.odb: $(ECO_DIR)/2_route.sum
	@$(call eco_stage,2_route,$@)

# Fill and write the finished layout
$(ECO_DIR)/12_finish.odb: $(ECO_DIR)/3_finish.sum
	@$(call eco_stage,3_finish,$@)

# Check hold on the finished layout's own extraction
$(ECO_DIR)/4_check.done: $(ECO_DIR)/4_check.sum
	@$(call eco_stage,4_check,$@)
	@touch $@

# See the check fail on a table that gives every endpoint 1 ns more hold
# before the ECO, so that each looks slowed by it
.PHONY: eco-check-fails
eco-check-fails: $(ECO_DIR)/4_check.done
	@mkdir -p $(ECO_DIR)/broken
	@awk -F'\t' -v OFS='\t' 'NR > 1 {$$3 += 1} {print}' $(ECO_DIR)/reports/hold_before.tsv \
	    > $(ECO_DIR)/broken/hold_before.tsv
	@if ECO_CHECK_BEFORE=$(ECO_DIR)/broken/hold_before.tsv $(call layout_run,eco/4_check.tcl,$(ECO_DIR)/broken/4_check.log) \
	        > /dev/null 2>&1; then \
	    echo "eco-check-fails: the check passed a layout that slowed every endpoint"; exit 1; \
	fi
	@grep -m 3 "keeps .* ns of hold" $(ECO_DIR)/broken/4_check.log
	@grep -q "endpoints keep too little hold" $(ECO_DIR)/broken/4_check.log \
	    || { echo "eco-check-fails: the check failed for another reason"; exit 1; }
	@echo "eco-check-fails: the check failed on the slowed endpoints, as it must"

# Sign off the ECO's layout
eco-signoff: eco
	$(MAKE) --no-print-directory eco-signoff-run

eco-signoff-run:
	signoff run signoff/whitebeam_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_SHARE) $(SIGNOFF_FLAGS)

# Compare the ECO's own hold timing with the sign-off's, on release 1.1, on
# the endpoints that the ECO changed and on the finished layout, and count the cells by endpoint
# class and the echo SRAM write pins left on hold cells
eco-report:
	python3 eco/correlation.py $(ECO_DIR)/reports/hold_before.tsv $(SIGNOFF_OUT) \
	    | tee $(ECO_DIR)/reports/correlation_release.txt
	python3 eco/correlation.py $(ECO_DIR)/reports/hold_after.tsv $(ECO_SIGNOFF_OUT) \
	    --before $(ECO_DIR)/reports/hold_before.tsv | tee $(ECO_DIR)/reports/correlation_eco.txt
	python3 eco/correlation.py $(ECO_DIR)/reports/hold_after.tsv $(ECO_SIGNOFF_OUT) --near 0.3 \
	    --before $(ECO_DIR)/reports/hold_before.tsv | tee $(ECO_DIR)/reports/correlation_eco_near.txt
	python3 eco/correlation.py $(ECO_DIR)/reports/hold_routed.tsv $(ECO_SIGNOFF_OUT) \
	    | tee $(ECO_DIR)/reports/correlation_routed.txt
	python3 eco/hold_cells.py $(ECO_DIR)/reports/eco_cells.tsv | tee $(ECO_DIR)/reports/hold_cells.txt
	@export REPORT_DB=$(ECO_START) REPORT_SPEF=$(ECO_PARASITICS)/fast_1p32V_m40C.spef \
	    REPORT_OUT=$(ECO_DIR)/reports/write_pins_release.tsv; \
	$(call layout_step,eco/report_write_pins.tcl,$(ECO_DIR)/logs/write_pins_release.log,$$REPORT_OUT)
	@export REPORT_DB=$(ECO_DIR)/12_finish.odb REPORT_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	    REPORT_OUT=$(ECO_DIR)/reports/write_pins_eco.tsv; \
	$(call layout_step,eco/report_write_pins.tcl,$(ECO_DIR)/logs/write_pins_eco.log,$$REPORT_OUT)
	column -t $(ECO_DIR)/reports/write_pins_release.tsv $(ECO_DIR)/reports/write_pins_eco.tsv
