# Whitebeam-RBF ECO sign-off configuration
include = ["signoff/whitebeam.limits.toml", "signoff/whitebeam_design.toml", "signoff/whitebeam_modes.toml"]
name = "whitebeam-eco"
design = "design.json"
patience = 4

# The ECO's layout; layout = "build/layout" points the same checks at the
# released one
[vars]
layout = "build/eco"

[files]
synth = "build/synth/whitebeam.v"
def = "$layout/final.def"
gds = "$layout/whitebeam.gds"

# The ECO starts from the rebuilt routed layout of release 1.1
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["hold*", "adc_delay*", "rebuffer3081", "rebuffer3188", "rebuffer6321"]
reason = "the ECO removes hold buffers and delay cells where the routed hold slack allows (hold* from the hold repair, adc_delay* behind the ADC pads, and three delay cells that the setup repair named rebuffer*), and downsizes others in place; every other cell keeps its place"

# Check the GDS with the kit's extra rules too
[decks]
extra_rules = true

# Targets of the ECO: no more power than release 1.1 (run R05), hold kept at
# its bound, setup no worse, and 43,946 placed cells less the 524 hold cells
# and 1,926 diodes that the ECO finds removable
[[goal]]
figure = "placed_cells"
max = 41496

[[goal]]
figure = "power_mw"
max = 110.5

[[goal]]
figure = "hold_slack_ns"
min = 0.10

[[goal]]
figure = "setup_slack_ns"
min = 0.361
