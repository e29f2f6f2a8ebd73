# ECO routing and finish

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
set build $::env(ECO_DIR)
set reports $build/reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/1_recover.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Fill the sites that the removed and downsized cells left, with every
# placed cell locked
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
filler_placement -prefix ECO_FILLER_ $filler_cells
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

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

# Count what is left
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set report [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "eco route: $violations violations in $reports/eco_drc.rpt, $antennas antenna nets"
if {$violations > 0 || $antennas > 0} {
    error "the ECO's routing leaves $violations violations and $antennas antenna nets"
}

# Save before any extraction, which drops the router's patches
write_db $build/12_finish.odb
write_def $build/12_finish.def
file copy -force $build/12_finish.def $build/final.def
write_verilog $build/final.v
puts "eco route: final layout in $build/final.def, netlist in $build/final.v"
