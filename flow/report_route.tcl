# Routed design report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
set reports $build/reports
file mkdir $reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/12_finish.odb
set ::clock_tree_built 1
read_route_modes
add_fast_scenes
source $platform_dir/setRC.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $rc_rules {*}$::env(EXTRACT_OPTIONS)
write_spef -nets [extracted_nets] $build/route.spef
read_spef $build/route.spef
report_scene_slacks "route report"

# Sum up each scene
set summary [open $reports/route_timing.txt w]
puts $summary "scene\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\thold_tns_ns"
foreach scene_name $route_scenes {
    set scene [sta::find_scene $scene_name]
    set values {}
    foreach side {max min} {
        lappend values [format %.3f [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e9}]]
        lappend values [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
    puts $summary "$scene_name\t[join $values \t]"
    report_checks -scenes $scene_name -path_delay min_max -format slack_only -digits 3 > $reports/route_slack_$scene_name.rpt
    report_checks -scenes $scene_name -path_delay max -group_path_count 3 -format full_clock -digits 3 \
        > $reports/route_setup_$scene_name.rpt
    report_checks -scenes $scene_name -path_delay min -group_path_count 3 -format full_clock -digits 3 \
        > $reports/route_hold_$scene_name.rpt
}
close $summary
puts "route report: worst and total slack of each scene in $reports/route_timing.txt"

# Sum up the worst slack of each endpoint class: SRAM read and write pins,
# register pins and output ports. Port B of an echo SRAM reads and port A
# writes. A table SRAM reads and writes through its one port, whose data,
# mask and write enable pins serve the writes alone.
proc sram_class {pin_name} {
    set pin [lindex [split $pin_name /] end]
    if {[string match u_echo_* $pin_name]} {
        return [expr {[string match B_* $pin] ? "sram_read" : "sram_write"}]
    }
    return [expr {[regexp {_(DIN|BM|WEN)} $pin] ? "sram_write" : "sram_read"}]
}
set classes [open $reports/route_endpoint_classes.txt w]
puts $classes "scene\tcheck\tclass\tendpoints\tworst_ns\tworst_endpoint"
foreach scene_name $route_scenes {
    foreach side {max min} {
        set paths [find_timing_paths -scenes $scene_name -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst [dict create]
        set count [dict create]
        foreach path $paths {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {[get_property $pin is_port]} {
                set class port
            } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                set class [sram_class $name]
            } else {
                set class register
            }
            dict incr count $class
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack $name]
            }
        }
        foreach class {sram_read sram_write register port} {
            if {[dict exists $worst $class]} {
                lassign [dict get $worst $class] slack name
                puts $classes [format "%s\t%s\t%s\t%d\t%.3f\t%s" $scene_name \
                    [expr {$side eq "max" ? "setup" : "hold"}] $class [dict get $count $class] $slack $name]
            }
        }
    }
}
close $classes
puts "route report: worst slack of each endpoint class in $reports/route_endpoint_classes.txt"

# Report slew, load and fanout limits that fail
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
puts "route report: limits that fail in $reports/route_electrical.rpt"

# Report area and wires
report_design_area
report_wire_length -summary
