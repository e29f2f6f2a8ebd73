# Layout settings

# Design
set top_module whitebeam
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set echo_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set table_sram RM_IHPSG13_1P_512x32_c2_bm_bist

# Libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $sram_dir/lef/$echo_sram.lef \
    $sram_dir/lef/$table_sram.lef]
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/${echo_sram}_slow_1p08V_125C.lib \
    $sram_dir/lib/${table_sram}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_dir/lib/${echo_sram}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${table_sram}_fast_1p32V_m55C.lib]

# Floorplan
# The outline was fixed at RTL freeze from the routed area of run R02 (55.9%).
# The netlist before the clock tree and repair may fill up to 56% of it,
# because the tree and repair then add about three points.
# Its corner sits on 12 times 30.24 um, a common multiple of the site width
# and the row height, so that rows and tracks start in step.
set die_side 2733
set core_outline {362.88 362.88 2001.12 2003.40}
set max_netlist_utilization 0.56
set row_site CoreSite
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set seal_ring_space 70
set bond_pad_size 70
set pad_depth 180
set pad_width 80
set pad_core_space 40

# Pad ring
# West and east run from south to north, south and north from west to east.
# VDD, VSS, IOVDD and IOVSS stand for the next unused supply pad of that kind.
set pads_west {
    adc_data[17] adc_data[16] adc_data[15] adc_data[14] adc_data[13]
    adc_data[12] adc_data[11] adc_data[10] adc_data[9]
    VSS adc_clk VDD adc_frame
    adc_data[8] adc_data[7] adc_data[6] adc_data[5] adc_data[4]
    adc_data[3] adc_data[2] adc_data[1] adc_data[0]
}
set pads_south {
    adc_data[18] adc_data[19] adc_data[20] adc_data[21] adc_data[22]
    adc_data[23] adc_data[24] adc_data[25] adc_data[26] adc_data[27]
    VDD IOVDD IOVSS VSS
    adc_data[28] adc_data[29] adc_data[30] adc_data[31] adc_data[32]
    adc_data[33] adc_data[34] adc_data[35] adc_data[36] adc_data[37]
}
set pads_north {
    adc_data[38] adc_data[39] adc_data[40] adc_data[41] adc_data[42]
    adc_data[43] adc_data[44] adc_data[45] adc_data[46] adc_data[47]
    VDD IOVDD IOVSS VSS
    cmd_data[0] cmd_data[1] cmd_data[2] cmd_data[3] cmd_clk cmd_valid
    cmd_data[4] cmd_data[5] cmd_data[6] cmd_data[7]
}
set pads_east {
    test_bist_done test_bist_en test_scan_en test_mode rst_n
    VDD VSS
    out_data[0] out_data[1] out_data[2] out_data[3] out_data[4]
    VDD core_clk VSS
    out_clk out_valid IOVDD IOVSS
    out_data[5] out_data[6] out_data[7] out_data[8] out_data[9]
    VDD VSS
}
set supply_pad_masters {
    VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}
set corner_master sg13g2_Corner
set bond_pad_master bondpad_70x70
# Some supply pads break the kit's rules where they abut another pad, so
# each one keeps at least this gap, which the pad fill closes.
set supply_pad_gap 1
set pad_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Macro rows
# Each row holds echo SRAMs 2q and 2q+1 and table SRAM q of one quad, west
# to east. Rows A and B, and C and D, stand back to back.
set macro_rows {
    A 0 MX
    B 1 R0
    C 2 MX
    D 3 R0
}
set west_channel 60
set east_channel_min 110
set macro_space 21.2
set back_to_back_space 4
set north_band_share 260
set centre_band_share 600
set south_band_share 260
set macro_halo_x 10
set macro_halo_y 5

# Power grid
set ring_width 10
set ring_space 2
set ring_core_offset 4.5
set rail_width 0.44
set top1_strap_width 5
set top1_strap_pitch 75.6
set top1_strap_offset 20
set top2_strap_width 5
set top2_strap_pitch 75.6
set top2_strap_offset 20
set sram_strap_width 2.2
set sram_strap_pitch 20
set sram_strap_offset 5

# Scan
set scan_enable_port test_scan_en
set scan_chains {
    core_clk 6
    adc_clk 1
    cmd_clk 1
}
# The interface fixes which scan ports each clock's chains use
set scan_ports {
    core_clk {0 1 2 3 4 5}
    adc_clk {6}
    cmd_clk {7}
}
set scan_in_pattern u_scan_in_%d
set scan_out_pattern u_scan_out_%d
set scan_lanes 9

# ADC input delay
set adc_delay_ports {adc_data[*] adc_frame}
set adc_delay_cell sg13g2_dlygate4sd3_1
set adc_delay_count 3

# Placement
set place_density 0.70
set min_signal_layer Metal2
set max_signal_layer Metal5

# Repair
set max_fanout 8
# Repairs keep this share of each slew and load limit in hand, in percent,
# because on global routes the slew at some SRAM data inputs came out a third
# over the limit that the placement had met.
set limit_margin 20

# Settings of a grade that runs this flow, read last
if {[info exists ::env(LAYOUT_GRADE_SETTINGS)] && $::env(LAYOUT_GRADE_SETTINGS) ne ""} {
    source $::env(LAYOUT_GRADE_SETTINGS)
}
