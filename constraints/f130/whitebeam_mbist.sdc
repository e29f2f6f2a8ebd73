# Whitebeam 130 MHz grade, memory BIST mode
#
# The grade's clocks: core_clk 7.692 ns (130 MHz), adc_clk 18.518 ns (54 MHz, 27 MS/s on
# both edges), cmd_clk 40 ns. Port budgets, uncertainty, derates and the board load are those of
# release 1.1, whose constraints of the same mode this file follows line for line.

# Hold the test pins for the memory self-test, which change only while rst_n is low.
set_case_analysis 0 [get_ports {test_mode test_scan_en}]

# Switch the echo SRAM write ports to core_clk, so that self-test writes are timed with its reads.
set_case_analysis 1 [get_ports test_bist_en]

# core clock
create_clock -name core_clk -period 7.692 [get_ports core_clk]

# Create out_phase on the buffer behind the divider and its scan mux, because the clock tree builder fails on a clock that starts at a register output.
create_generated_clock -name out_phase -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_core.u_output_formatter.u_out_phase_buffer.u_buffer/X]

# Forward out_clk from its pin. Its falling-edge divider puts every out_clk edge 1.5 core cycles after the out_phase edge that launches the data.
create_generated_clock -name out_clk -source [get_ports core_clk] -edges {4 8 12} [get_ports out_clk]

# output bus, on both edges of out_clk
set bus_outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 7.5 $bus_outputs
set_output_delay -clock out_clk -min -1.0 $bus_outputs
set_output_delay -clock out_clk -clock_fall -add_delay -max 7.5 $bus_outputs
set_output_delay -clock out_clk -clock_fall -add_delay -min -1.0 $bus_outputs

# BIST status
set_output_delay -clock out_clk -max 7.5 [get_ports test_bist_done]
set_output_delay -clock out_clk -min -1.0 [get_ports test_bist_done]

# ADC clock
create_clock -name adc_clk -period 18.518 [get_ports adc_clk]

# ADC bus, on both edges of adc_clk
# The clock reaches the capture flops through its pad and a tree, and the falling-edge flops
# also through the pad's slower falling edge and an inverter, while the data passes only its pad.
# Plan three sg13g2_dlygate4sd3_1 in series on each of the 49 inputs (147 cells, about 1.8 ns at
# the slow corner and 0.8 ns at the fast one), which the 5.9 ns of setup window of release 1.1 can afford;
# at 54 MHz the window is 9.26 + 1.0 - 4.5 = 5.76 ns. Two
# left -0.06 ns of hold at the slow corner once the capture flops were placed inside the core.
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -add_delay -max 4.5 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -add_delay -min 1.0 $adc_inputs

# command clock
create_clock -name cmd_clk -period 40.0 [get_ports cmd_clk]

# command port
set command_inputs [get_ports {cmd_data[*] cmd_valid}]
set_input_delay -clock cmd_clk -max 18.0 $command_inputs
set_input_delay -clock cmd_clk -min 2.0 $command_inputs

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

# Bound the reset pin instead of timing it against a clock, because it is asserted asynchronously
# and each clock domain releases it through its own synchronizer.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the ADC set pointer into the core to one core period, so that its Gray code stays
# valid at the synchronizer. The echo SRAM write ports, which core_clk clocks in this mode,
# also read their idle functional pins from adc_clk registers.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# Bound the command FIFO pointers, words and ready flag between the command and core clocks
# to one core period, so that the Gray pointers stay valid at their synchronizers.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks core_clk]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cmd_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cmd_clk]
