# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift mbist

# Routed layout to hand off. Make brings the layout folder up to date first,
# and takes a copy of its routed results elsewhere as it is.
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_DB = $(HANDOFF_LAYOUT)/12_finish.odb
HANDOFF_DEF = $(HANDOFF_LAYOUT)/final.def
HANDOFF_COMMON = flow/settings.tcl flow/common.tcl flow/route_settings.tcl
HANDOFF_PAD_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
export HANDOFF_DB

HANDOFF_GDS = $(HANDOFF_DIR)/whitebeam.gds
HANDOFF_NETLIST = $(HANDOFF_DIR)/whitebeam.v
HANDOFF_SUPPLY_NETLIST = $(HANDOFF_DIR)/whitebeam_supplies.v
HANDOFF_LEF = $(HANDOFF_DIR)/whitebeam.lef
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/whitebeam_$(corner).lib)
HANDOFF_SPEF = $(HANDOFF_DIR)/spef/whitebeam_nominal.spef
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/whitebeam_$(mode).sdc)
# Constraints of each mode, those that the layout was timed with
HANDOFF_SDC_FUNC ?= $(LAYOUT_SDC_FUNC)
HANDOFF_SDC_SHIFT ?= $(LAYOUT_SDC_SHIFT)
HANDOFF_SDC_MBIST ?= $(LAYOUT_SDC_MBIST)
HANDOFF_PINS = $(HANDOFF_DIR)/pins.csv
HANDOFF_ACTIVITY = $(if $(VIRUS_ACTIVITY),$(HANDOFF_DIR)/activity/$(notdir $(VIRUS_ACTIVITY)))
HANDOFF_SPARE_LIST ?=
HANDOFF_SPARES = $(if $(HANDOFF_SPARE_LIST),$(HANDOFF_DIR)/spares.tsv)
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SUPPLY_NETLIST) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) \
    $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_PINS) $(HANDOFF_SPARES)

# Run a command for a view and keep its run time beside the view's log
# $(call handoff_timed,COMMAND,TARGET)
handoff_timed = mkdir -p $(HANDOFF_DIR)/logs $(dir $(2)); \
    start=$$(date +%s); \
    { $(1); } || exit 1; \
    echo "$$(( $$(date +%s) - start ))" > $(HANDOFF_DIR)/logs/$(notdir $(2)).seconds

# Run a script of the router on the finished layout for a view
# $(call handoff_step,SCRIPT,TARGET)
handoff_step = $(call handoff_timed,export HANDOFF_OUT=$(2); \
    $(call layout_step,$(1),$(HANDOFF_DIR)/logs/$(notdir $(2)).log,$(2)),$(2))

.PHONY: handoff handoff-activity-defined handoff-clean pin-list pin-list-fails

# The virus activity and its rule come from the activity make include, which
# the Makefile reads after this file, so its name is expanded a second time
# once every file is read.
.SECONDEXPANSION:

# Build every view, then list them with their sizes and run times
handoff: handoff-activity-defined $(HANDOFF_VIEWS) $$(HANDOFF_ACTIVITY)
	@echo "handoff: views in $(HANDOFF_DIR), run times at $(THREADS) threads"
	@for view in $(HANDOFF_VIEWS) $(HANDOFF_ACTIVITY); do \
	    printf "handoff: %-56s %11s bytes %5s s\n" $$view $$(stat -c %s $$view) \
	        $$(cat $(HANDOFF_DIR)/logs/$$(basename $$view).seconds); \
	done

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# Copy the sealed and filled layout
$(HANDOFF_GDS): $(HANDOFF_LAYOUT)/whitebeam.gds
	@echo "handoff: copying the GDS"
	@$(call handoff_timed,cp $< $@,$@)

# Netlist without power pins and without the cells that carry no logic
$(HANDOFF_NETLIST): flow/handoff_netlist.tcl $(HANDOFF_DB) $(HANDOFF_COMMON)
	@echo "handoff: writing the netlist"
	@export HANDOFF_SUPPLIES=0; $(call handoff_step,$<,$@)

# Netlist of every cell with its supply pins, for LVS at the top
$(HANDOFF_SUPPLY_NETLIST): flow/handoff_netlist.tcl $(HANDOFF_DB) $(HANDOFF_COMMON)
	@echo "handoff: writing the netlist with supply pins"
	@export HANDOFF_SUPPLIES=1; $(call handoff_step,$<,$@)

# Abstract of the whole chip
$(HANDOFF_LEF): flow/handoff_lef.tcl $(HANDOFF_DB) $(HANDOFF_COMMON)
	@echo "handoff: writing the abstract"
	@$(call handoff_step,$<,$@)

# Parasitics. The flow has one set of extraction rules, so there is one
# nominal extraction, which every corner's timing model reads.
$(HANDOFF_SPEF): flow/handoff_spef.tcl $(HANDOFF_DB) $(HANDOFF_COMMON) tools/route.mk
	@echo "handoff: extracting the parasitics"
	@$(call handoff_step,$<,$@)

# Drop the board's driving cell from the functional constraints, because the
# timing model would otherwise count it into every arc from an input.
$(HANDOFF_DIR)/work/whitebeam_func_model.sdc: $(HANDOFF_SDC_FUNC)
	@mkdir -p $(@D)
	@awk '/^[[:space:]]*set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' $< > $@
	@echo "handoff: $(@F) keeps $$(wc -l < $@) of the $$(wc -l < $<) lines of $<"

# Timing model, one session a corner with only that corner's libraries
$(HANDOFF_DIR)/lib/whitebeam_%.lib: flow/handoff_liberty.tcl flow/handoff_corners.tcl $(HANDOFF_SPEF) \
    $(HANDOFF_DIR)/work/whitebeam_func_model.sdc $(HANDOFF_DB) $(HANDOFF_COMMON)
	@echo "handoff: writing the timing model for $*"
	@export HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    LAYOUT_SDC_FUNC=$(HANDOFF_DIR)/work/whitebeam_func_model.sdc; \
	$(call handoff_step,$<,$@)

# Constraints of each mode, as they are
$(HANDOFF_DIR)/sdc/whitebeam_func.sdc: $(HANDOFF_SDC_FUNC)
$(HANDOFF_DIR)/sdc/whitebeam_shift.sdc: $(HANDOFF_SDC_SHIFT)
$(HANDOFF_DIR)/sdc/whitebeam_mbist.sdc: $(HANDOFF_SDC_MBIST)
$(HANDOFF_SDC):
	@$(call handoff_timed,cp $< $@,$@)

# Pins, pads and their places
$(HANDOFF_PINS): scripts/pin_list.py $(HANDOFF_DEF) doc/interface.rst
	@$(call handoff_timed,python3 scripts/pin_list.py --def $(HANDOFF_DEF) \
	    $(addprefix --lef ,$(HANDOFF_PAD_LEFS)) --interface doc/interface.rst --out $@ \
	    || { rm -f $@; exit 1; },$@)

pin-list: $(HANDOFF_PINS)

# Spare cell list of a layout that has one, as it is. Compare it on every run,
# since another layout's list can be older than the copy.
ifneq ($(HANDOFF_SPARE_LIST),)
$(HANDOFF_SPARES): $(HANDOFF_SPARE_LIST) FORCE
	@cmp -s $< $@ || { echo "handoff: copying the spare cell list $<"; $(call handoff_timed,cp $< $@,$@); }
endif

# See the pin list fail on a copy of the final DEF that lost one input pad
pin-list-fails: $(HANDOFF_DEF)
	@mkdir -p $(HANDOFF_DIR)/broken
	@awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	    inside && $$3 == "sg13g2_IOPadIn" && !done {done = 1; name = $$2; gsub(/\\/, "", name); \
	    print name > "$(HANDOFF_DIR)/broken/pad.txt"; next} {print}' $< > $(HANDOFF_DIR)/broken/one_pad_less.def
	@echo "pin-list-fails: removed the pad $$(cat $(HANDOFF_DIR)/broken/pad.txt)"
	@python3 scripts/pin_list.py --def $(HANDOFF_DIR)/broken/one_pad_less.def \
	    $(addprefix --lef ,$(HANDOFF_PAD_LEFS)) --interface doc/interface.rst \
	    --out $(HANDOFF_DIR)/broken/pins.csv > $(HANDOFF_DIR)/broken/pins.log 2>&1; \
	status=$$?; grep "FAIL" $(HANDOFF_DIR)/broken/pins.log; \
	if [ $$status = 0 ] || ! grep -qF "$$(cat $(HANDOFF_DIR)/broken/pad.txt)" $(HANDOFF_DIR)/broken/pins.log; then \
	    echo "pin-list-fails: the pin list missed the removed pad"; exit 1; \
	fi
	@echo "pin-list-fails: the pin list failed on the missing pad, as it must"

# Stop where the activity make include is missing, rather than hand off
# without the virus activity
handoff-activity-defined:
	@if [ -z "$(VIRUS_ACTIVITY)" ]; then \
	    echo "handoff: FAIL, VIRUS_ACTIVITY is not defined, so there is no virus activity to hand off" \
	        "(tests/activity/activity.mk missing?)"; \
	    exit 1; \
	fi

# Copy the virus activity, which its own rule brings up to date first
$(HANDOFF_DIR)/activity/%: $$(VIRUS_ACTIVITY) | handoff-activity-defined
	@echo "handoff: copying the virus activity $<"
	@$(call handoff_timed,cp $< $@,$@)
