# Clock tree build

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/8_detail_place.odb
set block [ord::get_db_block]
read_route_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Take the SRAM clock pins off the core clock, to hang them back after the tree
set core_clock [pad_core_net core_clk]
set sram_pins {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $echo_sram {set pin_names $echo_clock_pins} \
        $table_sram {set pin_names $table_clock_pins} \
        default continue
    foreach pin_name $pin_names {
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] ne $core_clock} {
            error "[$inst getName]/$pin_name is not on the core clock net [$core_clock getName]"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins held back from core_clk"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$::env(CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the nets of the core clock tree with the driver's arrival, keeping
# only those that carry the clock upright
set tree_nets {}
set leaf_arrivals {}
set visit [list [list $core_clock 0]]
while {[llength $visit] > 0} {
    lassign [lindex $visit 0] net inverted
    set visit [lrange $visit 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set lib_cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
        set is_inverter [get_property $lib_cell is_inverter]
        if {[get_property $lib_cell is_buffer] || $is_inverter} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend visit [list [$output getNet] [expr {$inverted ^ $is_inverter}]]
                }
            }
        } else {
            set leaf 1
        }
    }
    if {$driver eq "" || $inverted} {
        continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    lappend tree_nets [list $net $driver $arrival]
    if {$leaf} {
        lappend leaf_arrivals $arrival
    }
}
set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
set tap_target [expr {$leaf_mean - $sram_clock_advance}]
puts [format "clock tree: core_clk leaf nets start at %.3f ns on average, SRAM taps aim at %.3f ns" \
    $leaf_mean $tap_target]

# Hang each SRAM on a buffer beside the driver of the nearest tree net that
# arrives between 0.3 ns before and 0.1 ns after the target. The buffer
# drives the long wire, so that no small tree cell meets its load.
set um [$block getDbUnitsPerMicron]
set sram_insts {}
foreach iterm $sram_pins {
    if {[lsearch -exact $sram_insts [$iterm getInst]] < 0} {
        lappend sram_insts [$iterm getInst]
    }
}
foreach inst $sram_insts {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sram_pins {
        if {[$iterm getInst] eq $inst} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            lappend pins $iterm
        }
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    set best ""
    foreach candidate $tree_nets {
        lassign $candidate net driver arrival
        if {$arrival > $tap_target + 0.1 || $arrival < $tap_target - 0.3} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance $arrival $x $y]
        }
    }
    if {$best eq ""} {
        error "no core_clk tree net arrives near [format %.3f $tap_target] ns for [$inst getName]"
    }
    lassign $best net distance arrival driver_x driver_y
    set load_pins {}
    foreach iterm $pins {
        $iterm connect $net
        lappend load_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set name [regsub -all {[.\[\]]} "sram_clock_[$inst getName]" _]
    insert_buffer -buffer_cell $sram_tap_cell -load_pins $load_pins \
        -location [list [expr {double($driver_x) / $um}] [expr {double($driver_y) / $um}]] \
        -buffer_name $name -net_name $name
    puts [format "clock tree: %s fed from %s (%.3f ns, %.0f um away)" [$inst getName] [$net getName] \
        $arrival [expr {double($distance) / $um}]]
}

# Legalize the tap buffers
detailed_placement
check_placement -verbose

# Show how far ahead the SRAM clock pins run
estimate_parasitics -placement
foreach pin [get_pins [list u_echo_*.u_sram/B_CLK u_table_*.u_sram/A_CLK]] {
    puts [format "clock tree: %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Save
write_db $build/9_tree.odb
write_def $build/9_tree.def
puts "clock tree: built"
