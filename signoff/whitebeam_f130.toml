# Whitebeam-RBF 130 MHz grade sign-off configuration
include = ["signoff/whitebeam_f130.limits.toml", "signoff/whitebeam_design.toml"]
name = "whitebeam-f130"
design = "$source/design.json"
patience = 4

# The design description and the synthesis are those of the grade's copy of
# the sources, which make f130-source writes
[vars]
source = "build/f130"
layout = "build/f130/layout"

[files]
synth = "$source/synth/whitebeam.v"
def = "$layout/final.def"
gds = "$layout/whitebeam.gds"

[[mode]]
name = "func"
sdc = ["constraints/f130/whitebeam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitebeam_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/f130/whitebeam_mbist.sdc"]

# Power virus window of the grade's own workload run, at its clocks. The
# locked workload run still plays at release 1.4's ADC clock.
[power]
workload = "f130_workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_adc_reset_sync.stage_first", "u_adc_reset_sync.stage_second", "u_cmd_reset_sync.stage_first", "u_cmd_reset_sync.stage_second", "u_core_reset_sync.stage_first", "u_core_reset_sync.stage_second", "u_core_reset_sync.g_falling.stage_third_fall"]
modes = ["func", "mbist"]
reason = "the reset pin is asserted at once and released through each domain's synchronizer; the core's falling-edge registers through a falling-edge third stage after its second"

[[crossing]]
scheme = "other"
from = ["u_bist.group_write", "u_bist.data_even", "u_bist.data_odd", "u_bist.bist_address"]
to = ["u_echo_*.u_sram.A_BIST_MEN", "u_echo_*.u_sram.A_BIST_WEN", "u_echo_*.u_sram.A_BIST_DIN", "u_echo_*.u_sram.A_BIST_ADDR"]
modes = ["shift"]
reason = "while the chains shift, test_bist_en is low, so the echo SRAMs ignore their BIST write pins"

# The grade drops into the board of release 1.4, so its ports, pins, pin
# order and outline are those of release 1.4's layout; every layer is new
[frozen]
start = "build/eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 130 MHz grade is a second part from the same die and package, laid out afresh, and must drop into the board of release 1.4 with the same pad ring and pin order"

# Check the GDS with the kit's extra rules too
[decks]
extra_rules = true

# Goals from the plan, section 130 MHz grade, committed before the level's
# first whole sign-off
# Setup and hold beyond the 250 ps and 50 ps uncertainties
[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Release 1.1's 110.51 mW of the virus window scaled by the clocks, 130 / 115
[[goal]]
figure = "power_mw"
max = 125.0

# The trial's 46,096 placed cells with about 650 spare cells
[[goal]]
figure = "placed_cells"
max = 46750
