# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
set reports $build/reports
file mkdir $reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/10_global_route.odb
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
set_routing_layers -signal $min_signal_layer-$max_signal_layer
read_guides $build/10_global_route.guide

# Route, ending a run that does not converge after the last iteration
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1 \
    {*}$::env(DETAIL_ROUTE_OPTIONS)

# Count what is left
set antennas [check_antennas -report_file $reports/antenna_detail.rpt]
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "detailed route: $violations violations in $reports/route_drc.rpt, $antennas antenna nets"

# Save
write_db $build/11_detail_route.odb
write_def $build/11_detail_route.def

# Extract the wires for the repair that follows, only after the save,
# since extraction drops the router's patches
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules {*}$::env(EXTRACT_OPTIONS)
write_spef -nets [extracted_nets] $build/11_detail_route.spef
puts "detailed route: done, wires extracted to $build/11_detail_route.spef"
