# Extraction of the repaired routes

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
set reports $build/reports
file mkdir $reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/11_repair.odb
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Extract the routes as the repair left them
extract_parasitics -ext_model_file $rc_rules {*}$::env(EXTRACT_OPTIONS)
write_spef -nets [extracted_nets] $build/11_repair.spef
report_scene_slacks "routed eco before"
foreach mode $timed_modes {
    set_mode $mode
    unset_case_analysis [get_ports $case_ports]
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
puts "routed eco: wires of the repaired routes in $build/11_repair.spef"
