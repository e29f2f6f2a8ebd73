# Whitebeam-RBF empty marker ECO sign-off configuration
include = ["signoff/whitebeam.limits.toml", "signoff/whitebeam_design.toml", "signoff/whitebeam_modes.toml"]
name = "whitebeam-eco3"
design = "build/eco3/design.json"
patience = 4

# The design description and the synthesis are those of the copy of the
# sources with both patches, which make eco3-source writes
[vars]
layout = "build/eco3"

[files]
synth = "build/eco3/synth/whitebeam.v"
def = "$layout/final.def"
gds = "$layout/whitebeam.gds"

# The ECO starts from the finished layout of release 1.3 and changes metal
# alone, below Metal5
[frozen]
start = "build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
except = ["spare_22_sdfrbpq_1", "spare_23_sdfrbpq_1"]
reason = "the empty-line marker is wired in Metal1 to Metal4 to spare cells that release 1.3 placed, so the base layers and the Metal5, TopMetal1 and TopMetal2 masks with their vias are reused; the two spare flip-flops that hold EMPTY_MARKER and its pending copy (spare_22_sdfrbpq_1 and spare_23_sdfrbpq_1) gain their clock from core_clk leaves 101 and 102"

# Check the GDS with the kit's extra rules too
[decks]
extra_rules = true

# Release 1.3's +0.350 ns, less 10 ps for the nets that the ECO routes again
[[goal]]
figure = "setup_slack_ns"
min = 0.34

# Hold kept at its bound
[[goal]]
figure = "hold_slack_ns"
min = 0.10

# No more power than release 1.3 was allowed
[[goal]]
figure = "power_mw"
max = 111.0

# Release 1.3's placed cells. The change is wired in metal to spare cells that
# are already placed, so no cell is added.
[[goal]]
figure = "placed_cells"
max = 42462
