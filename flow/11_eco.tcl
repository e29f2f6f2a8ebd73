# Routed ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
set reports $build/reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/11_repair.odb
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
read_spef $build/11_repair.spef

# Repair what the repaired routes still miss, against the level's goals
# Timing is repaired with the modes' test ports held, because freed they
# join the scan outputs of other clocks to out_data in func: the repair then
# chased -9 ns of setup and -2.8 ns of hold there and put delay cells on the
# functional output path. Slew and load are repaired with the ports free, as
# in the routed repair.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach mode $timed_modes {
    set_mode $mode
    unset_case_analysis [get_ports $case_ports]
}
set_mode func
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1 \
    {*}$::env(DETAIL_ROUTE_OPTIONS)

# Count what is left
set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
if {![file exists $reports/eco_drc.rpt]} {
    error "the router wrote no design rule report"
}
set report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "routed eco: $violations violations in $reports/eco_drc.rpt, $antennas antenna nets"

# Save
write_db $build/11_eco.odb
write_def $build/11_eco.def
puts "routed eco: done"
