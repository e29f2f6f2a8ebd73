# Whitebeam-RBF output shift ECO sign-off configuration
include = ["signoff/whitebeam.limits.toml", "signoff/whitebeam_design.toml", "signoff/whitebeam_modes.toml"]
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
    "spare_*",
    "u_core.u_command_dispatch.output_shift*", "u_core.u_line_control.pending_shift*",
    "u_core.u_line_control.running_shift*", "u_core.u_output_formatter.shift_early*",
    "u_core.u_output_formatter.shift_late*",
    # 229 cells of the old cones, printed by eco/shift/frozen_except.py from the
    # patch stage's list of removed cells
    "_25928_", "_25929_", "_25930_", "_25931_", "_25932_", "_25933_",
    "_25934_", "_25935_", "_25936_", "_25937_", "_25938_", "_25939_",
    "_25940_", "_25941_", "_25942_", "_25943_", "_25944_", "_25945_",
    "_25947_", "_25948_", "_25950_", "_25951_", "_25952_", "_25953_",
    "_25959_", "_25960_", "_25963_", "_25965_", "_25968_", "_25970_",
    "_25972_", "_25975_", "_25977_", "_25979_", "_25981_", "_25983_",
    "_25985_", "_25986_", "_25987_", "_25988_", "_25989_", "_44898_",
    "_44900_", "_44901_", "_44902_", "_44903_", "_44905_", "_44906_",
    "_44907_", "_44908_", "_44909_", "_44910_", "_44911_", "_44912_",
    "_44913_", "_44915_", "_44916_", "_44920_", "_44921_", "_44922_",
    "_44923_", "_44924_", "_44925_", "_44927_", "_44929_", "_44930_",
    "_44931_", "_44932_", "_44933_", "_44935_", "_44936_", "_44937_",
    "_44938_", "_44940_", "_44941_", "_44943_", "_44944_", "_44945_",
    "_44946_", "_44947_", "_44948_", "_44949_", "_44950_", "_44951_",
    "_44952_", "_44953_", "_44954_", "_44955_", "_44956_", "_44957_",
    "_44958_", "_44959_", "_44960_", "_44961_", "_44963_", "_44964_",
    "_44965_", "_44966_", "_44967_", "_44969_", "_44970_", "_44971_",
    "_44972_", "_44973_", "_44974_", "_44975_", "_44976_", "_44977_",
    "_44978_", "_44979_", "_44980_", "_44981_", "_44982_", "_44983_",
    "_44984_", "_44985_", "_44986_", "_44989_", "_44990_", "_44991_",
    "_44992_", "_44994_", "_44995_", "_44996_", "_44997_", "_44998_",
    "_44999_", "_45000_", "_45002_", "_45003_", "_45004_", "_45005_",
    "_45006_", "_45007_", "_45008_", "_45009_", "_45010_", "_45011_",
    "_45012_", "_45013_", "_45014_", "_45015_", "_45016_", "_45017_",
    "_45018_", "_45019_", "_45020_", "_45021_", "_45022_", "_45023_",
    "_45024_", "_45025_", "_45027_", "_45030_", "_45031_", "_45032_",
    "_45033_", "_45034_", "_45035_", "_45036_", "_45038_", "_45039_",
    "rebuffer10112", "rebuffer10131", "rebuffer4203", "rebuffer4204", "rebuffer6133", "rebuffer6352",
    "rebuffer6403", "rebuffer6867", "remap10211", "remap10212", "remap10213", "remap10217",
    "remap10218", "remap10219", "remap10221", "remap10222", "remap10223", "remap10224",
    "remap10227", "remap10228", "remap10229", "remap10235", "remap10236", "remap10237",
    "remap10241", "remap10242", "remap10246", "remap10247", "remap10248", "remap10249",
    "remap10250", "remap10251", "remap10252", "remap10253", "remap10254", "remap10255",
    "remap10256", "remap10257", "remap10258", "remap10260", "remap10264", "remap10265",
    "remap10266", "remap10267", "remap10268", "remap10269", "remap10270", "remap10271",
    "remap10272", "remap10273", "remap10274", "remap10275", "remap10276", "remap10277",
    "remap10278", "remap10279", "remap10280", "remap10281", "remap10282", "remap10284",
    "remap10285", "remap10289", "remap10290", "remap10970", "remap10986", "remap10987",
    "remap10989",
]
reason = "the output shift changes the logic of the rounding stage, so the cells of its old cone are removed (the names listed), the new cones' cells and the ten new scan flip-flops of the output shift (output_shift, pending_shift, running_shift, shift_early and shift_late, on the core_clk tree) are added, and the spare cells (spare_*) are placed in free sites; every other cell keeps its place and clock"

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
