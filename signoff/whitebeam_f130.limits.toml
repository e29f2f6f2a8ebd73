# Whitebeam-RBF 130 MHz grade limits: the specification's budgets at the
# grade's clocks (core 130 MHz, ADC 54 MHz on both edges, output core / 4)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power.macro_mw]
RM_IHPSG13_2P_512x32_c2_bm_bist = 4.4
RM_IHPSG13_1P_512x32_c2_bm_bist = 3.2

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "out_*"
modes = ["func", "mbist"]
period_ns = 30.768
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "mbist"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cmd_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "adc_data*"
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "adc_frame"
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "cmd_data*"
modes = ["func", "mbist"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = "cmd_valid"
modes = ["func", "mbist"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = "out_data*"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "test_bist_done"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_cycles_per_set"
max = 4.0

# The grade keeps the die, pad ring and outline of the 115 MHz part: die
# 2,733 x 2,733 um around a core of 2,001.12 x 2,003.40 um.
[[goal]]
figure = "die_area_um2"
max = 7469289
