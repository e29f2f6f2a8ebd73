# Release timing on the ECO's own extraction

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source eco/settings.tcl
source eco/common.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(ECO2_DIR)
set reports $build/reports
file mkdir $reports
read_corner_libraries
read_db $::env(ECO2_START)
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# Time the released layout as the check stage times the ECO's
time_scenes [extract_corners $build/baseline]
write_slacks $reports/baseline_slacks.tsv [expr {$shift_setup_goal + $slack_window}]
set pins [electrical_pins $reports/baseline_electrical.rpt]
set file [open $reports/baseline_electrical.txt w]
puts $file [join $pins \n]
close $file
foreach scene $scenes {
    puts [format "eco baseline: %s hold %.3f ns, setup %.3f ns" $scene \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}]]
}
set rounding [find_timing_paths -path_delay max -scenes func_slow -to [get_pins \
    {u_core.u_output_formatter.result_data[*]$_DFFE_PN0P_/D}] -group_path_count 1]
puts [format "eco baseline: rounding path setup slack %.3f ns at the slow corner" [get_property $rounding slack]]
report_checks -path_delay max -scenes func_slow -to [get_pins \
    {u_core.u_output_formatter.result_data[*]$_DFFE_PN0P_/D}] -format full_clock_expanded \
    > $reports/baseline_rounding_path.txt
puts "eco baseline: [llength $pins] pins over an electrical limit"

# List the latest arrival of every core_clk register clock pin, over the
# scenes, for the choice of the new flip-flops' leaves
set file [open $reports/baseline_clock_arrivals.tsv w]
puts $file "pin\tlate_ns"
set count 0
foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    puts $file [format "%s\t%.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    incr count
}
close $file
if {$count == 0} {
    error "no core_clk register clock pin to list"
}
puts "eco baseline: $count core_clk register clock pins listed with their arrivals"
