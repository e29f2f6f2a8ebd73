# Clock tree repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/9_tree.odb

# Time the tree with the constraints as read behind it, at both corners
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_scene_slacks "clock tree before repair"

# Repair setup, then hold with margin, also into the SRAMs
repair_timing -setup -setup_margin $setup_margin
defer_sram_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_scene_slacks "clock tree after repair"

# Report each clock at each corner
set reports $build/reports
file mkdir $reports
foreach scene $route_scenes {
    report_clock_latency -scenes $scene -digits 3 > $reports/cts_latency_$scene.rpt
    report_clock_skew -scenes $scene -digits 3 > $reports/cts_skew_$scene.rpt
    report_checks -scenes $scene -path_delay min_max -format slack_only -digits 3 > $reports/cts_slack_$scene.rpt
}
puts "clock tree: latency, skew and slack of each scene in $reports/cts_*.rpt"

# Show how far ahead the SRAM clock pins run
foreach pin [get_pins [list u_echo_*.u_sram/B_CLK u_table_*.u_sram/A_CLK]] {
    puts [format "clock tree: %s at %.3f ns in func_slow" [get_full_name $pin] \
        [get_property $pin arrival_max_rise]]
}

# Save
write_db $build/9_cts.odb
write_def $build/9_cts.def
puts "clock tree: done"
