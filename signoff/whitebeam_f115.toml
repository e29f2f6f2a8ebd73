# Whitebeam-RBF release 1.6 sign-off configuration
include = ["signoff/whitebeam.limits.toml", "signoff/whitebeam_design.toml", "signoff/whitebeam_modes.toml"]
name = "whitebeam-f115"
design = "build/f115/design.json"
patience = 4

# The design description and the synthesis are those of the copy of the
# sources with both released patches and the fixes, which make f115-source
# writes
[vars]
layout = "build/f115/layout"

[files]
synth = "build/f115/synth/whitebeam.v"
def = "$layout/final.def"
gds = "$layout/whitebeam.gds"

# Release 1.6 drops into the board of release 1.4, so its ports, pins, pin
# order and outline are those of release 1.4's layout; every layer is new
[frozen]
start = "build/eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 carries three RTL fixes into release 1.4's part, laid out afresh on the same die and package, and must drop into the board of release 1.4 with the same pad ring and pin order"

# Check the GDS with the kit's extra rules too
[decks]
extra_rules = true

# Goals from the plan, section Release 1.6, committed before the level's
# first whole sign-off
# Setup beyond the 250 ps uncertainty
[[goal]]
figure = "setup_slack_ns"
min = 0.05

# Hold on the first run's one scan input at +0.048 ns, less 8 ps, which the
# flow's repair does not see at its margin
[[goal]]
figure = "hold_slack_ns"
min = 0.04

# The first run's 112.81 mW with 1% margin
[[goal]]
figure = "power_mw"
max = 114.0

# The first run's 43,587 placed cells with 1% margin
[[goal]]
figure = "placed_cells"
max = 44100
