# Routed design report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
set reports $build/reports
file mkdir $reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/12_finish.odb
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
source $platform_dir/setRC.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $rc_rules {*}$::env(EXTRACT_OPTIONS)
write_spef -nets [extracted_nets] $build/route.spef
read_spef $build/route.spef
report_scene_slacks "route report"

# Sum up each scene
set summary [open $reports/route_timing.txt w]
puts $summary "scene\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\thold_tns_ns"
foreach scene_name $route_scenes {
    set scene [sta::find_scene $scene_name]
    set values {}
    foreach side {max min} {
        lappend values [format %.3f [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e9}]]
        lappend values [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
    puts $summary "$scene_name\t[join $values \t]"
    report_checks -scenes $scene_name -path_delay min_max -format slack_only -digits 3 > $reports/route_slack_$scene_name.rpt
    report_checks -scenes $scene_name -path_delay max -group_path_count 3 -format full_clock -digits 3 \
        > $reports/route_setup_$scene_name.rpt
    report_checks -scenes $scene_name -path_delay min -group_path_count 3 -format full_clock -digits 3 \
        > $reports/route_hold_$scene_name.rpt
}
close $summary
puts "route report: worst and total slack of each scene in $reports/route_timing.txt"

# Report slew, load and fanout limits that fail
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
puts "route report: limits that fail in $reports/route_electrical.rpt"

# Report area and wires
report_design_area
report_wire_length -summary
