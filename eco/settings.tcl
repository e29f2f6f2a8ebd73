# ECO settings

# Sign-off corners, with the libraries and extracted parasitics of each
set eco_corners {slow typical fast}
set corner_names [dict create \
    slow slow_1p08V_125C \
    typical typ_1p20V_25C \
    fast fast_1p32V_m40C]
set eco_libs [dict create \
    slow $slow_libs \
    typical [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $sram_dir/lib/${echo_sram}_typ_1p20V_25C.lib \
        $sram_dir/lib/${table_sram}_typ_1p20V_25C.lib] \
    fast $fast_libs]

# Hold recovery
# A hold cell goes when every path through it keeps the sign-off's hold
# bound of 0.10 ns without the cell's delay, plus the 0.05 ns by which this
# session's timing has been seen to differ from the sign-off's on the same
# parasitics.
set hold_bound 0.10
set correlation_margin 0.05
set hold_cell_patterns {hold* adc_delay*}
set delay_cell_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Smaller cells with the same pins, shortest delay first, tried on each hold
# cell that stays
set downsize_cells [dict create \
    sg13g2_dlygate4sd3_1 {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} \
    sg13g2_dlygate4sd2_1 {sg13g2_buf_1 sg13g2_dlygate4sd1_1} \
    sg13g2_dlygate4sd1_1 {sg13g2_buf_1} \
    sg13g2_buf_4 {sg13g2_buf_1 sg13g2_buf_2} \
    sg13g2_buf_2 {sg13g2_buf_1}]

# A removal or a smaller cell may bring a net's slew and load to at most
# this share of their limits, the routed repair's electrical margin
set electrical_share 0.85

# Antenna diodes
set diode_patterns {sram_antenna_* ANTENNA_*}
