# Placement report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
set mode $::env(LAYOUT_MODE)
set reports $build/reports
file mkdir $reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/8_detail_place.odb
read_mode_sdc $mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Time the placement with estimated wires and ideal clocks
estimate_parasitics -placement
puts "placement report: mode $mode at the slow corner"
report_checks -path_delay max -group_path_count 1 -format end
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 -fields {slew cap fanout} \
    > $reports/place_setup_$mode.rpt
report_checks -path_delay max -group_path_count 1 -format end > $reports/place_slack_$mode.rpt
report_wns -digits 3 >> $reports/place_slack_$mode.rpt
report_tns -digits 3 >> $reports/place_slack_$mode.rpt
report_design_area
report_design_area >> $reports/place_slack_$mode.rpt

# Route globally once for congestion
if {$mode eq "func"} {
    global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
    puts "placement report: congestion markers in $reports/congestion.rpt"
}
