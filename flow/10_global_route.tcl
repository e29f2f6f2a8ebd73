# Global routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
set reports $build/reports
file mkdir $reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/9_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Guard the SRAM pins with diodes. Their LEF has no antenna values, so a
# net into or out of an SRAM can break the rule in the GDS unseen.
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set guarded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend guarded $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend guarded $load
                }
            }
        }
    }
}
set index 0
foreach iterm $guarded {
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $antenna_master "sram_antenna_$index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr index
}
global_connect
detailed_placement
check_placement -verbose
puts "global route: $index diodes beside SRAM pins and the gates that SRAMs drive"

# Repair slew and load, which the diodes raise on the SRAM nets
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Cut the layers' capacity
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cut Metal2 further outside the SRAM rows' placement blockages, widened by
# the margin. The die is split into bands at the blockages' top and bottom
# edges, and each band takes the areas between the blockages that span it.
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
set margin [expr {round($pin_access_gap_margin * $um)}]
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [expr {max([$box xMin] - $margin, [$die xMin])}] \
            [expr {max([$box yMin] - $margin, [$die yMin])}] \
            [expr {min([$box xMax] + $margin, [$die xMax])}] \
            [expr {min([$box yMax] + $margin, [$die yMax])}]]
    }
}
set blocked [lsort -integer -index 0 $blocked]
set edges [list [$die yMin] [$die yMax]]
foreach box $blocked {
    lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -integer -unique $edges]
set cell_areas {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set x0 [$die xMin]
    foreach box $blocked {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_y0 <= $y0 && $box_y1 >= $y1} {
            if {$box_x0 > $x0} {
                lappend cell_areas [list $x0 $y0 $box_x0 $y1]
            }
            set x0 [expr {max($x0, $box_x1)}]
        }
    }
    if {$x0 < [$die xMax]} {
        lappend cell_areas [list $x0 $y0 [$die xMax] $y1]
    }
}
foreach area $cell_areas {
    set_global_routing_region_adjustment [lmap value $area {expr {double($value) / $um}}] \
        -layer $pin_access_layer -adjustment $pin_access_adjustment
}
puts "global route: $pin_access_layer cut by a further $pin_access_adjustment in [llength $cell_areas] areas\
    around [llength $blocked] blocked SRAM rows"

# Route
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts "global route: routed with no gcell edge beyond its tracks"

# Repair antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "global route: $antennas nets over the antenna ratio that bridges cannot cure"

# Repair timing on the routes
estimate_parasitics -global_routing
report_scene_slacks "global route before repair"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
defer_sram_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_scene_slacks "global route after repair"

# Stop unless timing is nearly met
foreach scene_name $route_scenes {
    set scene [sta::find_scene $scene_name]
    foreach side {max min} {
        set slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        if {$slack < $route_start_slack} {
            report_checks -scenes $scene_name -path_delay $side -group_path_count 5 -format full_clock -digits 3 \
                > $reports/global_stop_$scene_name.rpt
            error [format "%s %s slack of %.3f ns is below %.3f ns, too far for detailed routing" \
                $scene_name $side $slack $route_start_slack]
        }
    }
}
foreach scene $route_scenes {
    report_checks -scenes $scene -path_delay min_max -format slack_only -digits 3 > $reports/global_slack_$scene.rpt
}

# Save
write_db $build/10_global_route.odb
write_def $build/10_global_route.def
write_guides $build/10_global_route.guide
puts "global route: done"
