# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/7_scan_stitch.odb
read_placement_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Repair fanout, load and slew, which builds the scan enable tree
set scan_enable [pad_core_net $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
global_connect

# Check the scan enable tree through its buffers and inverters, and that
# every scan enable pin sees the port's polarity
set widest 0
set tree_nets 0
set sinks 0
set visit [list [list $scan_enable 0]]
while {[llength $visit] > 0} {
    lassign [lindex $visit 0] net inverted
    set visit [lrange $visit 1 end]
    incr tree_nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set lib_cell [get_lib_cells */[[$inst getMaster] getName]]
        set is_inverter [get_property $lib_cell is_inverter]
        if {[get_property $lib_cell is_buffer] || $is_inverter} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend visit [list [$output getNet] [expr {$inverted ^ $is_inverter}]]
                }
            }
        } elseif {$inverted} {
            error "[$inst getName]/[[$iterm getMTerm] getName] sees the scan enable inverted"
        } else {
            incr sinks
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "detailed placement: scan enable tree of $tree_nets nets to $sinks pins, at most $widest loads on a net"
if {$widest > $max_fanout} {
    error "scan enable tree has a net with $widest loads"
}

# Legalize
detailed_placement
improve_placement
estimate_parasitics -placement
puts [format "detailed placement: worst setup slack %.3f ns, total %.3f ns before timing repair" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Repair setup, then the limits that it may have broken, and legalize the new cells
repair_timing -setup
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
puts [format "detailed placement: worst setup slack %.3f ns, total %.3f ns after timing repair" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Save
write_db $build/8_detail_place.odb
write_def $build/8_detail_place.def
puts "detailed placement: done"
