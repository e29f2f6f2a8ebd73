# Whitebeam-RBF output shift ECO sign-off configuration
include = ["signoff/whitebeam.limits.toml", "signoff/whitebeam_design.toml"]
name = "whitebeam-eco2"
design = "build/eco2/design.json"
patience = 4

# The design description and the synthesis are those of the patched copy of
# the sources, which make eco2-source writes
[vars]
layout = "build/eco2"

[files]
synth = "build/eco2/synth/whitebeam.v"
def = "$layout/final.def"
gds = "$layout/whitebeam.gds"

# The ECO starts from the finished layout of release 1.2
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "eco_shift_*", "spare_*",
    "u_core.u_command_dispatch.output_shift*", "u_core.u_line_control.pending_shift*",
    "u_core.u_line_control.running_shift*", "u_core.u_output_formatter.shift_early*",
    "u_core.u_output_formatter.shift_late*",
    # 72 cells of the old cones, printed by eco/shift/frozen_except.py from the
    # patch stage's list of removed cells
    "_44913_", "_44915_", "_44916_", "_44920_", "_44921_", "_44925_",
    "_44927_", "_44931_", "_44932_", "_44933_", "_44938_", "_44940_",
    "_44941_", "_44946_", "_44947_", "_44948_", "_44952_", "_44953_",
    "_44954_", "_44957_", "_44958_", "_44959_", "_44963_", "_44964_",
    "_44965_", "_44966_", "_44971_", "_44972_", "_44976_", "_44977_",
    "_44978_", "_44982_", "_44983_", "_44984_", "_44989_", "_44990_",
    "_44991_", "_44995_", "_44996_", "_44997_", "_44998_", "_44999_",
    "_45002_", "_45003_", "_45004_", "_45005_", "_45008_", "_45009_",
    "_45010_", "_45011_", "_45014_", "_45015_", "_45016_", "_45017_",
    "_45020_", "_45021_", "_45022_", "_45023_", "_45025_", "_45027_",
    "_45032_", "_45033_", "_45034_", "_45035_", "rebuffer4204", "rebuffer6133",
    "rebuffer6403", "rebuffer6867", "remap10221", "remap10224", "remap10280", "remap10281",
]
reason = "the output shift changes the logic of the rounding stage, so the cells of its old cone are removed (the names listed), the new cones' cells (eco_shift_*) and the ten new scan flip-flops of the output shift (output_shift, pending_shift, running_shift, shift_early and shift_late, on the core_clk tree) are added, and the spare cells (spare_*) are placed in free sites; every other cell keeps its place and clock"

# Check the GDS with the kit's extra rules too
[decks]
extra_rules = true

[[goal]]
figure = "setup_slack_ns"
min = 0.35

[[goal]]
figure = "hold_slack_ns"
min = 0.10

[[goal]]
figure = "power_mw"
max = 111.0

# Planned from the synthesized cones and the spare plan: release 1.2's
# 41,496 placed cells, 424 cells of the new cones (414 logic cells and 10
# flip-flops), 199 for their timing repair at the release flow's ratio of
# 1.47 placed cells per synthesized cell (43,946 placed for 29,965
# synthesized), and 61 spare clusters of 11 cells. Removed cells are not
# taken off.
[[goal]]
figure = "placed_cells"
max = 42790
