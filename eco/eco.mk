# Hold cell recovery ECO on the routed layout of release 1.1

ECO_DIR ?= build/eco
ECO_START ?= build/layout/12_finish.odb
ECO_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SPEF = $(addprefix $(ECO_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
export ECO_DIR ECO_START ECO_PARASITICS

ECO_COMMON = flow/settings.tcl flow/common.tcl flow/route_settings.tcl eco/settings.tcl tools/layout.mk tools/route.mk
ECO_INPUTS_1_recover = eco/1_recover.tcl $(ECO_START) $(LAYOUT_CONSTRAINTS)
ECO_INPUTS_2_route = eco/2_route.tcl $(ECO_DIR)/1_recover.odb $(ECO_DIR)/touched_nets.txt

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

.PHONY: eco eco-signoff eco-report eco-correlation

# Run the ECO through the GDS, the routed report and the picture, with the
# flow's own rules for the steps after routing
eco: $(ECO_DIR)/12_finish.odb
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

# Remove and downsize hold cells and remove diodes
$(ECO_DIR)/1_recover.odb $(ECO_DIR)/touched_nets.txt &: $(ECO_DIR)/1_recover.sum
	@echo "eco: running 1_recover"
	@start=$$(date +%s); \
	$(call layout_step,eco/1_recover.tcl,$(ECO_DIR)/logs/1_recover.log,$(ECO_DIR)/1_recover.odb); \
	echo "1_recover $$(( $$(date +%s) - start )) s" > $(ECO_DIR)/logs/1_recover.seconds

# Route the touched nets and write the finished layout
$(ECO_DIR)/12_finish.odb: $(ECO_DIR)/2_route.sum
	@echo "eco: running 2_route"
	@start=$$(date +%s); \
	$(call layout_step,eco/2_route.tcl,$(ECO_DIR)/logs/2_route.log,$@); \
	echo "2_route $$(( $$(date +%s) - start )) s" > $(ECO_DIR)/logs/2_route.seconds

# Sign off the ECO's layout
eco-signoff: eco
	signoff run signoff/whitebeam_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Compare the ECO's own hold timing with the sign-off's, on release 1.1 and
# on the endpoints that the ECO changed, and count the cells by endpoint
# class and the echo SRAM write pins left on hold cells
eco-report:
	python3 eco/correlation.py $(ECO_DIR)/reports/hold_before.tsv $(SIGNOFF_OUT) \
	    | tee $(ECO_DIR)/reports/correlation_release.txt
	python3 eco/correlation.py $(ECO_DIR)/reports/hold_after.tsv $(ECO_SIGNOFF_OUT) \
	    --before $(ECO_DIR)/reports/hold_before.tsv | tee $(ECO_DIR)/reports/correlation_eco.txt
	python3 eco/hold_cells.py $(ECO_DIR)/reports/eco_cells.tsv | tee $(ECO_DIR)/reports/hold_cells.txt
	@export REPORT_DB=$(ECO_START) REPORT_SPEF=$(ECO_PARASITICS)/fast_1p32V_m40C.spef \
	    REPORT_OUT=$(ECO_DIR)/reports/write_pins_release.tsv; \
	$(call layout_step,eco/report_write_pins.tcl,$(ECO_DIR)/logs/write_pins_release.log,$$REPORT_OUT)
	@export REPORT_DB=$(ECO_DIR)/12_finish.odb REPORT_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	    REPORT_OUT=$(ECO_DIR)/reports/write_pins_eco.tsv; \
	$(call layout_step,eco/report_write_pins.tcl,$(ECO_DIR)/logs/write_pins_eco.log,$$REPORT_OUT)
	column -t $(ECO_DIR)/reports/write_pins_release.tsv $(ECO_DIR)/reports/write_pins_eco.tsv
