# Placement report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
set mode $::env(LAYOUT_MODE)
set reports $build/reports
file mkdir $reports
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $build/8_detail_place.odb
set block [ord::get_db_block]
read_mode_sdc $mode -mode $mode
define_scene slow -mode $mode -liberty $slow_libs
define_scene fast -mode $mode -liberty $fast_libs
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Worst slack of each path group and scene, and the endpoints that fail
proc slack_table {title} {
    set checks {max slow min slow min fast}
    set lines [list $title [format "%-14s %12s %12s %12s" group "setup slow" "hold slow" "hold fast"]]
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
            continue
        }
        set row [format "%-14s" $group]
        foreach {delay scene} $checks {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -path_group [list $group]]
            if {[llength $paths] == 0} {
                append row [format " %12s" -]
            } else {
                append row [format " %12.3f" [get_property [lindex $paths 0] slack]]
            }
        }
        lappend lines $row
    }
    set row [format "%-14s" "failing"]
    set sums [format "%-14s" "total"]
    foreach {delay scene} $checks {
        set total 0.0
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        append row [format " %12d" [llength $paths]]
        append sums [format " %12.3f" $total]
    }
    lappend lines $row $sums
    return [join $lines "\n"]
}

# Time the placement with estimated wires and ideal clocks
estimate_parasitics -placement
puts "placement report: mode $mode with ideal clocks, setup at the slow corner and hold at both"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 \
    -fields {slew cap fanout} > $reports/place_setup_$mode.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 \
    -fields {slew cap fanout} > $reports/place_hold_$mode.rpt
set table [slack_table "mode $mode, ideal clocks, wires estimated from the placement"]
puts $table
set slack_file [open $reports/place_slack_$mode.rpt w]
puts $slack_file $table

# Count slew, load and fanout faults at the slow corner, apart from the
# outside pins of the output pads, which drive the board
proc limit_faults {report} {
    report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $report
    set block [ord::get_db_block]
    set pad_faults 0
    set faults 0
    set limits [open $report]
    foreach line [split [read $limits] "\n"] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
            error "cannot read the limit report line: $line"
        }
        set pin [sta::find_pin $pin_name]
        if {$pin ne "NULL" && $pin ne ""} {
            set on_pad [[[sta::sta_to_db_inst [$pin instance]] getMaster] isPad]
        } elseif {[$block findBTerm $pin_name] ne "NULL"} {
            set on_pad 1
        } else {
            error "pin $pin_name of the limit report is not in the design"
        }
        if {$on_pad} {
            incr pad_faults
        } else {
            incr faults
        }
    }
    close $limits
    return "limits at the slow corner: $faults slew, load or fanout faults, and $pad_faults on pad pins that drive the board"
}
set line [limit_faults $reports/place_limits_$mode.rpt]
puts "placement report: $line"
puts $slack_file $line

# Sum the standard cells
set cell_area 0.0
set cell_count 0
set um [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $um / $um}]
        incr cell_count
    }
}
set line [format "standard cells: %d, %.0f um2" $cell_count $cell_area]
puts "placement report: $line"
puts $slack_file $line
report_design_area

# Route globally once for congestion, and time the placement on the routes
if {$mode eq "func"} {
    global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
    puts "placement report: congestion markers in $reports/congestion.rpt"
    estimate_parasitics -global_routing
    set table [slack_table "mode $mode, ideal clocks, wires estimated from global routes"]
    puts $table
    puts $slack_file $table
    set line [limit_faults $reports/route_limits_$mode.rpt]
    puts "placement report: on global routes, $line"
    puts $slack_file $line
}
close $slack_file
