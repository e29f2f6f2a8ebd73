# Output shift ECO routing

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source eco/common.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(ECO2_DIR)
set reports $build/reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/2_spares.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Route the touched nets and the spares' tie nets again, with the layer
# adjustments of the flow's global routing
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set names {}
foreach list_name [list $build/touched_nets.txt $build/spare_nets.txt] {
    set list_file [open $list_name]
    lappend names {*}[split [string trim [read $list_file]] \n]
    close $list_file
}
set names [lsort -unique $names]
global_route -start_incremental
foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "touched net $net_name is not in the layout"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco route: [llength $names] nets routed globally"

# Repair slew, load and setup on the new logic, with every other cell held
# where it is and as it is. Setup repair moves cells that are only
# dont_touch, so they are locked too.
set created [dict create]
foreach row [read_table $reports/created_cells.tsv {instance master source}] {
    dict set created [lindex $row 0] 1
}
set held {}
set held_places {}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $created [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {![dict exists $created [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held_places $inst
    }
}
set touched_names [dict create]
foreach name $names {
    dict set touched_names $name 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -global_routing
report_scene_slacks "eco route before repair"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $shift_repair_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $shift_repair_hold_margin
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
set movable $added
foreach name [dict keys $created] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend movable $inst
    }
}
legalize $movable
global_route -end_incremental
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $held_places {
    $inst setPlacementStatus PLACED
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
global_connect
estimate_parasitics -global_routing
report_scene_slacks "eco route after repair"
set added_file [open $reports/repair_cells.tsv w]
puts $added_file "instance\tmaster"
foreach inst $added {
    puts $added_file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $added_file
puts "eco route: repair added [llength $added] cells"

# Repair antennas on the new wires, with every placed cell locked, since
# the repair otherwise slides a neighbour aside for a diode
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
repair_antennas $antenna_cell -ratio_margin $antenna_margin
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1 \
    {*}$::env(DETAIL_ROUTE_OPTIONS)

check_route $reports/eco_drc.rpt "eco route"

# Save
write_db $build/3_route.odb
puts "eco route: done"
