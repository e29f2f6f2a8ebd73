# Whitebeam-RBF sign-off settings of every level

# Pad libraries beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Technology, cells and pads, as the layout flow reads them, so that a DEF
# with the pad ring and the flow's generated vias can be read
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.read_gray", "u_command_fifo.write_gray", "u_echo_writer.pointer_gray", "u_command_fifo.ready_flag"]
reason = "Gray pointers of the command FIFO and the ADC set count, and the core's ready flag, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.g_entry[*].entry"]
to = ["u_command_fifo.read_payload", "u_command_fifo.read_type"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_adc_capture.aligned_fall_data", "u_adc_capture.aligned_rise_data", "u_adc_capture.second_cycle", "u_echo_writer.sets_written"]
to = ["u_echo_*.u_sram.A_DIN", "u_echo_*.u_sram.A_MEN", "u_echo_*.u_sram.A_WEN", "u_echo_*.u_sram.A_ADDR"]
modes = ["mbist"]
reason = "in the self-test A_BIST_EN is high, so the echo SRAMs ignore their functional write pins"

[[timing.macro_pin]]
name = ["u_pad_out_clk.u_pad/pad", "u_pad_out_valid.u_pad/pad", "g_out_data[*].u_pad_out_data.u_pad/pad", "u_pad_test_bist_done.u_pad/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty limit (2.6 pF at the slow corner) and inside its delay tables, which reach 30 pF"

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added in layout; scan outputs share out_data[7:0] through muxes that test_mode selects"
