# Layout of the 130 MHz grade
#
# The grade runs the release's layout flow (flow/) in a folder of its own, on
# its own netlist, constraints and settings, with spare cells placed after
# detailed placement.

F130_LAYOUT_DIR ?= $(F130_DIR)/layout
F130_TRIAL_DIR ?= $(F130_DIR)/trial
F130_LAYOUT_VARS = LAYOUT_SDC_FUNC=constraints/f130/whitebeam_func.sdc \
    LAYOUT_SDC_MBIST=constraints/f130/whitebeam_mbist.sdc LAYOUT_SDC_SHIFT=constraints/whitebeam_shift.sdc
F130_FLOW_VARS = LAYOUT_DIR=$(F130_LAYOUT_DIR) LAYOUT_NETLIST=$(F130_SYNTH_NETLIST) $(F130_LAYOUT_VARS) \
    LAYOUT_GRADE_SETTINGS=f130/settings.tcl LAYOUT_PLACED_STAGE=8_spares LAYOUT_ROUTED_STAGE=11_eco

# Spare clusters after detailed placement
LAYOUT_INPUTS_8_spares = flow/8_spares.tcl eco/shift/settings.tcl eco/shift/spare_sites.py \
    $(LAYOUT_DIR)/8_detail_place.odb
$(LAYOUT_DIR)/8_spares.sum: $(LAYOUT_INPUTS_8_spares)

.PHONY: f130-trial f130-layout f130-route f130-spares-picture

# Trial: release 1.4's function unchanged, synthesized at the grade's clocks
# and placed on release 1.1's floorplan with release 1.1's settings
f130-trial:
	$(MAKE) --no-print-directory f130-synth F130_DIR=$(F130_DIR)/trial_source F130_GRADE_PATCH=
	$(MAKE) --no-print-directory layout LAYOUT_DIR=$(F130_TRIAL_DIR) $(F130_LAYOUT_VARS) \
	    F130_DIR=$(F130_DIR)/trial_source F130_GRADE_PATCH= \
	    LAYOUT_NETLIST=$(F130_DIR)/trial_source/synth/whitebeam.v

# Placement with spare cells, and the routed layout with its GDS
f130-layout: $(F130_SYNTH_NETLIST)
	$(MAKE) --no-print-directory layout $(F130_LAYOUT_DIR)/8_spares.odb $(F130_FLOW_VARS)

f130-route: f130-layout
	$(MAKE) --no-print-directory route $(F130_FLOW_VARS)

# Sign off the grade's layout
.PHONY: f130-signoff f130-signoff-run
F130_SIGNOFF_OUT ?= build/signoff/f130
f130-signoff: f130-route
	$(MAKE) --no-print-directory f130-signoff-run

f130-signoff-run:
	signoff run signoff/whitebeam_f130.toml --out $(F130_SIGNOFF_OUT) -j $(SIGNOFF_SHARE) $(SIGNOFF_FLAGS)

# Picture of the routed layout with the spare clusters marked
f130-spares-picture: $(F130_LAYOUT_DIR)/spares.png
