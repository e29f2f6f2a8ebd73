# Layout of release 1.6
#
# Release 1.4's function with the fixes, laid out afresh with the release's
# layout flow (flow/) and settings in a folder of its own, with spare cells
# placed after detailed placement.

F115_FLOW_VARS = LAYOUT_DIR=$(F115_LAYOUT_DIR) LAYOUT_NETLIST=$(F115_SYNTH_NETLIST) \
    LAYOUT_GRADE_SETTINGS=f115/settings.tcl LAYOUT_PLACED_STAGE=8_spares LAYOUT_ROUTED_STAGE=11_eco
F115_SIGNOFF_OUT ?= build/signoff/f115

.PHONY: f115-layout f115-route f115-signoff f115-signoff-run f115-spares-picture

# Placement with spare cells, and the routed layout with its GDS
f115-layout: f115-synth
	$(MAKE) --no-print-directory layout $(F115_LAYOUT_DIR)/8_spares.odb $(F115_FLOW_VARS)

f115-route: f115-layout
	$(MAKE) --no-print-directory route $(F115_FLOW_VARS)

f115-signoff: f115-route
	$(MAKE) --no-print-directory f115-signoff-run

f115-signoff-run:
	signoff run signoff/whitebeam_f115.toml --out $(F115_SIGNOFF_OUT) -j $(SIGNOFF_SHARE) $(SIGNOFF_FLAGS)

# Picture of the routed layout with the spare clusters marked
f115-spares-picture: $(F115_LAYOUT_DIR)/spares.png
