# Layout flow

THREADS ?= 4
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/whitebeam.v
LAYOUT_SDC_FUNC ?= constraints/whitebeam_func.sdc
LAYOUT_SDC_SHIFT ?= constraints/whitebeam_shift.sdc
LAYOUT_SDC_MBIST ?= constraints/whitebeam_mbist.sdc
# A grade's own settings, which the flow's settings read last
LAYOUT_GRADE_SETTINGS ?=
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC_FUNC LAYOUT_SDC_SHIFT LAYOUT_SDC_MBIST LAYOUT_GRADE_SETTINGS

include tools/layout.mk

# Inputs of each step, its own script first
LAYOUT_CONSTRAINTS = $(sort $(wildcard $(dir $(LAYOUT_SDC_FUNC))*.sdc) \
    $(LAYOUT_SDC_FUNC) $(LAYOUT_SDC_SHIFT) $(LAYOUT_SDC_MBIST))
LAYOUT_COMMON = flow/settings.tcl flow/common.tcl tools/layout.mk $(LAYOUT_GRADE_SETTINGS)
LAYOUT_INPUTS_1_floorplan = flow/1_floorplan.tcl $(LAYOUT_NETLIST)
LAYOUT_INPUTS_2_pads = flow/2_pads.tcl $(LAYOUT_DIR)/1_floorplan.odb
LAYOUT_INPUTS_3_macros = flow/3_macros.tcl $(LAYOUT_DIR)/2_pads.odb
LAYOUT_INPUTS_4_pdn = flow/4_pdn.tcl $(LAYOUT_DIR)/3_macros.odb
LAYOUT_INPUTS_5_scan_swap = flow/5_scan_swap.tcl $(LAYOUT_DIR)/4_pdn.odb
LAYOUT_INPUTS_6_global_place = flow/6_global_place.tcl flow/6_check_mode.tcl $(LAYOUT_DIR)/5_scan_swap.odb \
    $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_7_scan_stitch = flow/7_scan_stitch.tcl $(LAYOUT_DIR)/6_global_place.odb $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_8_detail_place = flow/8_detail_place.tcl $(LAYOUT_DIR)/7_scan_stitch.odb $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_report_place = flow/report_place.tcl $(LAYOUT_DIR)/8_detail_place.odb $(LAYOUT_CONSTRAINTS)
LAYOUT_INPUTS_layout_picture = scripts/layout_picture.tcl $(LAYOUT_DIR)/8_detail_place.odb
LAYOUT_INPUTS_check_floorplan = scripts/check_floorplan.py $(LAYOUT_DIR)/8_detail_place.odb
LAYOUT_STAGES = 1_floorplan 2_pads 3_macros 4_pdn 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place
LAYOUT_STEPS = $(LAYOUT_STAGES) report_place layout_picture check_floorplan

# Run the tool on a script with a log, showing only progress and errors
# $(call layout_step,SCRIPT,LOG,TARGET)
layout_step = ( $(call layout_run,$(1),$(2)); echo $$? > $(2).status ) \
    | grep --line-buffered -E "^[a-z ]+: |^\[ERROR|^Error"; \
    test "$$(cat $(2).status)" = 0 || { rm -f $(3); exit 1; }

.PHONY: layout layout-global-place layout-report layout-picture layout-clean layout-force
.PHONY: check-floorplan check-floorplan-fails

# Run through detailed placement, with reports, the picture and the floorplan check
layout: $(LAYOUT_DIR)/8_detail_place.odb $(LAYOUT_DIR)/report_place.done $(LAYOUT_DIR)/layout.png \
    $(LAYOUT_DIR)/check_floorplan.done
	@echo "layout: run times at $(THREADS) threads"
	@cat $(addprefix $(LAYOUT_DIR)/logs/,$(addsuffix .seconds,$(LAYOUT_STAGES)))

# Run through global placement and its checks
layout-global-place: $(LAYOUT_DIR)/6_global_place.odb

layout-report: $(LAYOUT_DIR)/report_place.done

layout-picture: $(LAYOUT_DIR)/layout.png

check-floorplan: $(LAYOUT_DIR)/check_floorplan.done

layout-clean:
	rm -rf $(LAYOUT_DIR)

# Sum the inputs of a step, and touch the sum only when it changes
$(foreach step,$(LAYOUT_STEPS),$(eval $(LAYOUT_DIR)/$(step).sum: $(LAYOUT_INPUTS_$(step))))
$(LAYOUT_DIR)/%.sum: layout-force
	@mkdir -p $(LAYOUT_DIR)/logs
	@{ sha256sum $(LAYOUT_COMMON) $(LAYOUT_INPUTS_$*) && echo "$(layout_version)"; } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $* changed"; fi

# Run a stage
$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sum
	@echo "layout: running $*"
	@start=$$(date +%s); \
	$(call layout_step,flow/$*.tcl,$(LAYOUT_DIR)/logs/$*.log,$@); \
	echo "$* $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/$*.seconds

# Check each mode's constraints at the end of global placement
$(LAYOUT_DIR)/6_global_place.odb: $(LAYOUT_DIR)/6_global_place.sum
	@echo "layout: running 6_global_place"
	@start=$$(date +%s); \
	$(call layout_step,flow/6_global_place.tcl,$(LAYOUT_DIR)/logs/6_global_place.log,$@); \
	for mode in func mbist shift; do \
	    export LAYOUT_MODE=$$mode; \
	    $(call layout_step,flow/6_check_mode.tcl,$(LAYOUT_DIR)/logs/6_check_$$mode.log,$@); \
	done; \
	echo "6_global_place $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/logs/6_global_place.seconds

# Report timing of each mode and congestion
$(LAYOUT_DIR)/report_place.done: $(LAYOUT_DIR)/report_place.sum
	@echo "layout: reporting the placement"
	@for mode in func mbist; do \
	    export LAYOUT_MODE=$$mode; \
	    $(call layout_step,flow/report_place.tcl,$(LAYOUT_DIR)/logs/report_$$mode.log,$@); \
	    cat $(LAYOUT_DIR)/reports/place_slack_$$mode.rpt; \
	done
	@sed -n '/Final congestion report/,/^Total /p' $(LAYOUT_DIR)/logs/report_func.log
	@touch $@

# Draw the placed design with OpenROAD's own viewer
$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/layout_picture.sum
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
	    > $(LAYOUT_DIR)/logs/layout_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/layout_picture.log; exit 1; }
	@echo "layout: picture in $@"

# Hold the placed design to the floorplan and scan plan
$(LAYOUT_DIR)/check_floorplan.done: $(LAYOUT_DIR)/check_floorplan.sum
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/8_detail_place.def $(LAYOUT_DIR)/scan_chains.tsv
	@touch $@

# See the check fail on a copy with one pad moved to the wrong side
check-floorplan-fails: $(LAYOUT_DIR)/8_detail_place.odb
	python3 scripts/floorplan_break.py $(LAYOUT_DIR)/8_detail_place.def $(LAYOUT_DIR)/broken.def
	@if python3 scripts/check_floorplan.py $(LAYOUT_DIR)/broken.def $(LAYOUT_DIR)/scan_chains.tsv; then \
	    echo "check-floorplan-fails: the check passed a broken floorplan"; exit 1; \
	else \
	    echo "check-floorplan-fails: the check failed on the broken floorplan, as it must"; \
	fi
