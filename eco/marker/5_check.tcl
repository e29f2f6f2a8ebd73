# Empty-line marker ECO timing check

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source eco/settings.tcl
source eco/common.tcl
source eco/shift/settings.tcl
source eco/shift/common.tcl
source [file join [file dirname [info script]] settings.tcl]
set build $::env(ECO3_DIR)
set reports $build/reports
read_corner_libraries
read_db $build/12_finish.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# Time the finished ECO on its own extraction
time_scenes [extract_corners $build/12_finish]
write_slacks $reports/slacks.tsv [expr {$marker_setup_goal + $slack_window}]
foreach scene $scenes {
    puts [format "eco check: %s hold %.3f ns, setup %.3f ns" $scene \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}]]
}

# Stop where an endpoint misses a goal and the released layout did better
set baseline [dict create]
foreach row [read_table $reports/baseline_slacks.tsv {scene check endpoint slack_ns}] {
    lassign $row scene check endpoint slack
    dict set baseline $scene/$check/$endpoint $slack
}
set misses 0
foreach row [read_table $reports/slacks.tsv {scene check endpoint slack_ns}] {
    lassign $row scene check endpoint slack
    set goal [expr {$check eq "setup" ? $marker_setup_goal : $marker_hold_goal}]
    if {$slack >= $goal} {
        continue
    }
    set key $scene/$check/$endpoint
    if {![dict exists $baseline $key] || $slack < [dict get $baseline $key] - $slack_tolerance} {
        puts [format "eco check: %s %s %s %.3f ns, released %s" $scene $check $endpoint $slack \
            [expr {[dict exists $baseline $key] ? [format "%.3f ns" [dict get $baseline $key]] : "above the window"}]]
        incr misses
    }
}

# Report the changed endpoint and the used spare flip-flops
set spare_registers {}
foreach row [read_table $::env(ECO3_TABLE) {instance master pin net register}] {
    if {[lindex $row 4] ne "-"} {
        lappend spare_registers [lindex $row 0]
    }
}
set endpoints [concat [get_pins {u_core.u_line_control.window_drop$_DFF_PN0_/D}] \
    [get_pins -of_objects [get_cells [lsort -unique $spare_registers]] -filter "direction == input"]]
foreach kind {max min} {
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $kind -scenes $scene -to $endpoints -group_path_count 1] {
            puts [format "eco check: %s %s into the changed endpoints %.3f ns at %s" $scene \
                [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
report_checks -path_delay max -scenes func_slow -to $endpoints -format full_clock_expanded \
    > $reports/changed_endpoints.txt

# Stop on a pin over an electrical limit that the released layout kept
set released [split [string trim [read [open $reports/baseline_electrical.txt]]] \n]
set electrical 0
foreach pin [electrical_pins $reports/electrical.rpt] {
    if {$pin ni $released} {
        puts "eco check: $pin is over a slew, capacitance or fanout limit"
        incr electrical
    }
}

if {$misses > 0 || $electrical > 0} {
    error "$misses endpoints miss the goals and lost slack, $electrical pins are over a new electrical limit"
}
puts "eco check: every endpoint meets the goals or keeps its released slack, and no pin is over a new limit"
