# Routed repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
set reports $build/reports
file mkdir $reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/11_detail_route.odb
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
read_guides $build/10_global_route.guide

# Time the extracted wires, which slow some SRAM inputs far beyond the
# estimates of global routing
read_spef $build/11_detail_route.spef
report_scene_slacks "route repair before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical_before.rpt

# Repair hold, then slew and load, and route the changed nets again
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# Free the test ports of their case analysis first, because a net that the
# modes hold constant has no slew for the timer, while sign-off judges its
# slew all the same. The margins cover the sign-off's extraction at the
# slow corner, which reads 12% more capacitance.
foreach mode $timed_modes {
    set_mode $mode
    unset_case_analysis [get_ports $case_ports]
}
set_mode func
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1 \
    {*}$::env(DETAIL_ROUTE_OPTIONS)

# Count what is left
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical_after.rpt
set antennas [check_antennas -report_file $reports/antenna_repair.rpt]
set violations 0
if {[file exists $reports/repair_drc.rpt]} {
    set report [open $reports/repair_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route repair: $violations violations in $reports/repair_drc.rpt, $antennas antenna nets"

# Save
write_db $build/11_repair.odb
write_def $build/11_repair.def
puts "route repair: done"
