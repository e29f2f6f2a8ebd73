# Whitebeam scan shift mode

# Hold the test pins for scan shift, which change only while rst_n is low.
set_case_analysis 1 [get_ports {test_mode test_scan_en}]

# Keep the echo SRAM write ports on adc_clk, which shifts the ADC chain.
set_case_analysis 0 [get_ports test_bist_en]

# shift clocks, all from the tester at one rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name cmd_clk -period 40.0 [get_ports cmd_clk]

# tester pins, against each chain clock
# Which scan input and output serve which chain is left to the stitcher, so every pin
# is timed against all three clocks.
set tester_inputs [get_ports {adc_data[*] adc_frame cmd_data[*] cmd_valid rst_n}]
set tester_outputs [all_outputs]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set_input_delay -clock adc_clk -add_delay -max 10.0 $tester_inputs
set_input_delay -clock adc_clk -add_delay -min 1.0 $tester_inputs
set_input_delay -clock cmd_clk -add_delay -max 10.0 $tester_inputs
set_input_delay -clock cmd_clk -add_delay -min 1.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
set_output_delay -clock adc_clk -add_delay -max 10.0 $tester_outputs
set_output_delay -clock adc_clk -add_delay -min 0.0 $tester_outputs
set_output_delay -clock cmd_clk -add_delay -max 10.0 $tester_outputs
set_output_delay -clock cmd_clk -add_delay -min 0.0 $tester_outputs

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Bound every path between two clocks to one shift period and drop its hold check. No chain
# mixes clocks, so these paths are functional crossings, idle while the chains shift, and
# pins timed against a clock other than their chain's.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cmd_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cmd_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks cmd_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks cmd_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks adc_clk]
