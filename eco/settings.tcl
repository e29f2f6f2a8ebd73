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

# The kit's extraction rules are nominal, and the sign-off takes maximum
# and minimum RC as their capacitance times these factors
set rc_factors [dict create slow 1.12 typical 1 fast 0.88]

# Hold recovery
# A hold cell goes when every path through it keeps the sign-off's hold
# bound of 0.10 ns without the cell's delay, plus a margin for the wires
# that the ECO changes: where the first ECO sign-off (run R07) timed an
# endpoint on its new wires, it read up to 0.07 ns less hold than this
# session had foretold.
set hold_bound 0.10
set correlation_margin 0.08
set hold_cell_patterns {hold* adc_delay*}
set delay_cell_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The finished ECO is timed on its own extraction, made as the sign-off
# makes its own, and an endpoint that the ECO slowed must keep this much
# beyond the bound there
set routed_hold_margin 0.02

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

# A driver that takes over a removed cell's loads is slower, so every path
# through it must keep the setup slack of release 1.1 (0.361 ns in run R05)
# with the same margin for new wires as hold
set setup_floor [expr {0.361 + $correlation_margin}]

# Antenna diodes
set diode_patterns {sram_antenna_* ANTENNA_*}
