# Output shift ECO timing check

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source eco/settings.tcl
source eco/common.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(ECO2_DIR)
set reports $build/reports
read_corner_libraries
read_db $build/12_finish.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# Time the finished ECO on its own extraction
time_scenes [extract_corners $build/12_finish]
write_slacks $reports/slacks.tsv [expr {$shift_setup_goal + $slack_window}]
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
    set goal [expr {$check eq "setup" ? $shift_setup_goal : $shift_hold_goal}]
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

# Report the rounding path and the new flip-flops at the slow corner
set rounding [find_timing_paths -path_delay max -scenes func_slow -to [get_pins \
    {u_core.u_output_formatter.result_data[*]$_DFFE_PN0P_/D}] -group_path_count 1]
foreach path $rounding {
    puts [format "eco check: rounding path from %s to %s, setup slack %.3f ns at the slow corner" \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}
report_checks -path_delay max -scenes func_slow -to [get_pins \
    {u_core.u_output_formatter.result_data[*]$_DFFE_PN0P_/D}] -format full_clock_expanded \
    > $reports/rounding_path.txt
set new_registers [get_cells -quiet {*shift_early* *shift_late* *pending_shift* *running_shift* *output_shift*}]
foreach kind {max min} {
    foreach scene $scenes {
        set paths [find_timing_paths -path_delay $kind -scenes $scene -to [get_pins -of_objects $new_registers \
            -filter "direction == input"] -group_path_count 1]
        foreach path $paths {
            puts [format "eco check: %s %s into the new flip-flops %.3f ns at %s" $scene \
                [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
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
