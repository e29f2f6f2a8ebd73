# Slack by endpoint class

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
set database $::env(CLASS_DB)
set output $::env(CLASS_OUT)
set stage $::env(CLASS_STAGE)

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
read_placement_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Wires and clocks as the stage has them
if {$stage eq "placed"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

# Endpoint classes: name, mode and the path options that select them
set flops [get_cells -filter "ref_name =~ sg13g2_*df*" *]
set classes [list \
    "SRAM read capture, echo" func [list -from [get_cells -filter "ref_name == $echo_sram" *]] \
    "SRAM read capture, table" func [list -from [get_cells -filter "ref_name == $table_sram" *]] \
    "SRAM inputs" func [list -to [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] \
    "rounding" func [list -to [get_pins -hierarchical u_core.u_output_formatter.result_data*/D]] \
    "line control broadcasts" func [list -from [get_cells -hierarchical u_core.u_line_control.*]] \
    "reset recovery" func [list -path_group asynchronous] \
    "output ports" func [list -to [get_ports {out_data* out_valid test_bist_done}]] \
    "ADC inputs" func [list -from [get_ports {adc_data* adc_frame}]] \
    "command port" func [list -from [get_ports {cmd_data* cmd_valid}]] \
    "self-test" mbist [list -from [get_cells -hierarchical u_bist.*]] \
    "self-test into SRAMs" mbist [list -from [get_cells -hierarchical u_bist.*] \
        -to [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] \
    "register to register" func [list -from $flops -to $flops] \
    ]

# Worst endpoints of each class at the slow corner
set report [open $output w]
puts $report "# class\tmode\trank\tslack_ns\tstartpoint\tendpoint"
foreach {name mode options} $classes {
    set paths [find_timing_paths -path_delay max -scenes $mode -group_path_count 3 -endpoint_path_count 1 \
        -sort_by_slack {*}$options]
    if {[llength $paths] == 0} {
        puts $report "$name\t$mode\t-\t-\tno path\t-"
        puts [format "classes: %-26s no path" $name]
        continue
    }
    set rank 0
    foreach path $paths {
        incr rank
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%s\t%s\t%d\t%.3f\t%s\t%s" $name $mode $rank [get_property $path slack] $start $end]
    }
    puts [format "classes: %-26s %8.3f ns  %s" $name [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
close $report

# Cell count
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr count
    }
}
puts "classes: $count standard cells"
