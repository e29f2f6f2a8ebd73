# ECO routing

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source [file join [file dirname [info script]] common.tcl]
set build $::env(ECO_DIR)
set reports $build/reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/1_recover.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Route the touched nets again, with the layer adjustments of the flow's
# global routing
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set touched_file [open $build/touched_nets.txt]
set touched [split [string trim [read $touched_file]] \n]
close $touched_file
global_route -start_incremental
foreach net_name $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco route: [llength $touched] nets routed globally"

# Route in detail
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1 \
    {*}$::env(DETAIL_ROUTE_OPTIONS)

check_route $reports/eco_drc.rpt "eco route"

# Save
write_db $build/2_route.odb
puts "eco route: done"
