# Hand-off timing model

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set corner $::env(HANDOFF_CORNER)

# Libraries of each sign-off corner
# The kit has fast SRAM views at -55 C only, which the fast corner takes.
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set model_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $io_lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $sram_dir/lib/${echo_sram}_typ_1p20V_25C.lib \
        $sram_dir/lib/${table_sram}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C $fast_libs]

# Load only this corner
foreach lib [dict get $model_libs $corner] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Time the functional mode on the extracted wires
read_mode_sdc func
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
puts [format "handoff: %s worst setup slack %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name whitebeam_$corner -cell_name whitebeam $::env(HANDOFF_OUT)
puts "handoff: timing model for $corner in $::env(HANDOFF_OUT)"
