# Clock tree build

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/$::env(LAYOUT_PLACED_STAGE).odb
set block [ord::get_db_block]

# Time the functional mode alone, since a pin's arrival would otherwise be
# the worst over the clocks of every mode
read_mode_sdc func -mode func
define_scene func_slow -mode func -liberty $slow_libs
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

# Take the echo SRAMs' write clock pins off the write clock mux, because the
# tree builder spreads those 16 pins over eight levels, which leaves too
# little advance for the SRAM's hold time
set write_mux [$block findInst u_echo_clock_mux.u_mux]
if {$write_mux eq "NULL"} {
    error "the echo write clock mux u_echo_clock_mux.u_mux is missing"
}
set write_inverter [$block findInst u_echo_write_inverter.u_inverter]
if {$write_inverter eq "NULL" || [[$write_inverter findITerm Y] getNet] ne [[$write_mux findITerm A0] getNet]} {
    error "the echo write clock mux is not fed from the inverter u_echo_write_inverter.u_inverter"
}
set write_net [[$write_mux findITerm X] getNet]
set write_pins {}
foreach iterm [$write_net getITerms] {
    if {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] getName] ne $echo_sram} {
            error "[[$iterm getInst] getName] is on the echo write clock but is no echo SRAM"
        }
        $iterm disconnect
        lappend write_pins $iterm
    }
}
puts "clock tree: [llength $write_pins] echo write clock pins held back from the write clock mux"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$::env(CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List every net of a clock tree below a root net, with its driver, the
# arrivals of both edges at the driver and whether it carries the clock
# inverted
proc tree_nets {root} {
    set nets {}
    set visit [list [list $root 0]]
    while {[llength $visit] > 0} {
        lassign [lindex $visit 0] net inverted
        set visit [lrange $visit 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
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
            }
        }
        if {$driver eq ""} {
            continue
        }
        set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        lappend nets [dict create net $net driver $driver inverted $inverted \
            rise [get_property $pin arrival_max_rise] fall [get_property $pin arrival_max_fall]]
    }
    return $nets
}

# Mean late arrival of clock pins, counted from the edge that clocks them
proc mean_arrival {pins edge_time} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival - $edge_time}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrival at [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

# Mean clock arrival of the registers that an SRAM's read data reaches
# first, through buffers and inverters
proc capture_mean {inst} {
    set visit {}
    foreach iterm [$inst getITerms] {
        if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend visit [$iterm getNet]
        }
    }
    set clock_pins {}
    set seen [dict create]
    while {[llength $visit] > 0} {
        set net [lindex $visit 0]
        set visit [lrange $visit 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[dict exists $seen [$cell getName]]} {
                continue
            }
            dict set seen [$cell getName] 1
            if {[regexp {^sg13g2_s?df} $master]} {
                lappend clock_pins [sta::find_pin "[$cell getName]/CLK"]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend visit [$output getNet]
                    }
                }
            }
        }
    }
    return [mean_arrival $clock_pins 0.0]
}

# Pick the tree net of the given polarity whose arrival lies closest to the
# wanted one, the nearest of those within 0.05 ns of it, among the nets that
# can take one more load within the kit's fanout limit
proc pick_tap {nets inverted edge wanted x y} {
    set best ""
    foreach candidate $nets {
        set loads 0
        foreach iterm [[dict get $candidate net] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= $::max_fanout} {
            continue
        }
        set driver_inst [[dict get $candidate driver] getInst]
        if {[dict get $candidate inverted] != $inverted ||
                [string match {*_tap_*} [$driver_inst getName]] ||
                [string match {sram_clock_*} [$driver_inst getName]]} {
            continue
        }
        set error [expr {abs([dict get $candidate $edge] - $wanted)}]
        lassign [[[dict get $candidate driver] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set score [list [expr {$error > 0.05 ? $error : 0.0}] $distance]
        if {$best eq "" || [lindex $score 0] < [lindex $best 1 0] ||
                ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] < [lindex $best 1 1])} {
            set best [list $candidate $score]
        }
    }
    if {$best eq ""} {
        error "no clock tree net to tap near [format %.3f $wanted] ns"
    }
    return [lindex $best 0]
}

# Driving instance of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# Remove tree cells that drive nothing any more, up the tree
proc prune_tree {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
            return
        }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]]} {
            return
        }
        set input_net [[$inst findITerm A] getNet]
        puts "clock tree: removing [$inst getName], which drives nothing after the taps moved"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# Hang a cell's clock input on a tap buffer fed from the tree net whose
# arrival brings its sinks to the target, and give back the old branch
proc retap {root iterm sinks edge target name} {
    set block [ord::get_db_block]
    set um [$block getDbUnitsPerMicron]
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    set half [expr {$edge eq "fall" ? $::half_period($root) : 0.0}]
    set input_pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set input_arrival [expr {[get_property $input_pin arrival_max_$edge] - $half}]
    set now [mean_arrival $sinks $half]
    set behind [expr {$now - $input_arrival}]
    set nets [tree_nets [dict get $::clock_roots $root]]
    set old_inverted 0
    foreach candidate $nets {
        if {[dict get $candidate net] eq $old_net} {
            set old_inverted [dict get $candidate inverted]
        }
    }
    lassign [$inst getLocation] x y
    set wanted [expr {$target - $behind - $::tap_delay + $half}]
    set tap [pick_tap $nets $old_inverted $edge $wanted $x $y]
    $iterm disconnect
    $iterm connect [dict get $tap net]
    lassign [[[dict get $tap driver] getInst] getLocation] driver_x driver_y
    insert_buffer -buffer_cell $::clock_tap_cell -load_pins [list $input_pin] \
        -location [list [expr {double($driver_x) / $um}] [expr {double($driver_y) / $um}]] \
        -buffer_name $name -net_name $name
    set name [[net_driver [$iterm getNet]] getName]
    set old_name [$old_net getName]
    prune_tree $old_net
    puts [format "clock tree: %s/%s moved from %s to %s (%.3f ns, sinks %.3f ns behind it, aiming at %.3f ns)" \
        [$inst getName] [[$iterm getMTerm] getName] $old_name [[dict get $tap net] getName] \
        [expr {[dict get $tap $edge] - $half}] $behind $target]
    return [list $name $sinks $edge $target [dict get $::clock_roots $root] $old_inverted $half]
}

# Move a tap buffer's input to a tree net earlier or later by its sinks'
# error against their target, once the buffers and wires are in place
proc correct_tap {tap} {
    lassign $tap name sinks edge target root inverted half
    set nets [tree_nets $root]
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set error [expr {[mean_arrival $sinks $half] - $target}]
    if {abs($error) < $::tap_tolerance} {
        return 0
    }
    set iterm [$inst findITerm A]
    set pin [sta::find_pin "$name/A"]
    set wanted [expr {[get_property $pin arrival_max_$edge] - $error}]
    lassign [$inst getLocation] x y
    set tap [pick_tap $nets $inverted $edge $wanted $x $y]
    set old_net [$iterm getNet]
    if {[dict get $tap net] eq $old_net} {
        return 0
    }
    $iterm disconnect
    $iterm connect [dict get $tap net]
    lassign [[[dict get $tap driver] getInst] getLocation] driver_x driver_y
    $inst setLocation $driver_x $driver_y
    puts [format "clock tree: %s off by %+.3f ns, moved to %s (%.3f ns)" $name $error \
        [[dict get $tap net] getName] [expr {[dict get $tap $edge] - $half}]]
    return 1
}

# Name a buffer after the instance it serves, without the characters that
# escaped instance names carry and that extraction files do not take
proc buffer_name {prefix inst_name} {
    return [regsub -all {[\\.\[\]$]} "$prefix$inst_name" _]
}

# Correct taps once their buffers and wires are timed, and count the moves
proc correct_taps {taps} {
    detailed_placement
    estimate_parasitics -placement
    set moved 0
    foreach tap $taps {
        incr moved [correct_tap $tap]
    }
    return $moved
}

# Register clock pins below a net, through buffers, and whether any sits
# behind an inverter
proc branch_sinks {net} {
    set pins {}
    set inverted 0
    foreach branch [tree_nets $net] {
        foreach iterm [[dict get $branch net] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin is_register_clock]} {
                lappend pins $pin
                set inverted [expr {$inverted || [dict get $branch inverted]}]
            }
        }
    }
    return [list $pins $inverted]
}

# Mean arrival of a clock's rising-edge registers, without the SRAMs
proc register_mean {clock_name} {
    set register_pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock_name] -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock]} {
            lappend register_pins $pin
        }
    }
    return [mean_arrival $register_pins 0.0]
}

# Find the clock roots and the registers' mean arrival of each clock
set clock_roots [dict create core_clk $core_clock adc_clk [pad_core_net adc_clk]]
set register_means {}
foreach clock_name [dict keys $clock_roots] {
    set half_period($clock_name) [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
    dict set register_means $clock_name [register_mean $clock_name]
    puts [format "clock tree: %s rising-edge registers arrive at %.3f ns on average" $clock_name \
        [dict get $register_means $clock_name]]
}

# Find the inverters from synthesis in front of the falling-edge registers
set taps {}
foreach clock_name [dict keys $clock_roots] {
    set inverters [dict create]
    foreach pin [all_registers -fall_clock [get_clocks $clock_name] -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set driver_inst [net_driver $net]
        while {[string match clkbuf_* [$driver_inst getName]]} {
            set driver_inst [net_driver [[$driver_inst findITerm A] getNet]]
        }
        set lib_cell [lindex [get_lib_cells */[[$driver_inst getMaster] getName]] 0]
        if {![get_property $lib_cell is_inverter]} {
            error "falling-edge register [get_full_name $pin] is not behind an inverter"
        }
        dict lappend inverters [$driver_inst getName] $pin
    }

    # Bring each inverter's registers to the rising-edge registers' mean
    # An inverter whose registers only another mode clocks, behind a clock
    # gate that the functional mode holds off, stays as the tree built it.
    set target [dict get $register_means $clock_name]
    foreach name [dict keys $inverters] {
        set clocked 0
        foreach pin [dict get $inverters $name] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                set clocked 1
            }
        }
        if {!$clocked} {
            puts "clock tree: $name drives [llength [dict get $inverters $name]] falling-edge registers\
                that the functional mode does not clock, left as built"
            continue
        }
        set iterm [[$block findInst $name] findITerm A]
        set tap_name [buffer_name clock_tap_ $name]
        lappend taps [retap $clock_name $iterm [dict get $inverters $name] fall $target $tap_name]
    }
}

# Drive the echo SRAMs' write clock pins from the mux in two levels. Each
# SRAM gets a buffer beside its clock pins, and one buffer beside the mux,
# placed at the SRAMs' centre, drives those eight.
set um [$block getDbUnitsPerMicron]
set sum_x 0
set sum_y 0
set local_inputs {}
foreach inst [lsort -unique [lmap iterm $write_pins {$iterm getInst}]] {
    set load_pins {}
    set pin_x 0
    set pin_y 0
    foreach iterm $write_pins {
        if {[$iterm getInst] eq $inst} {
            set inst_pin $iterm
            $iterm connect $write_net
            lassign [$iterm getAvgXY] found x y
            incr pin_x $x
            incr pin_y $y
            lappend load_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set pin_x [expr {$pin_x / [llength $load_pins]}]
    set pin_y [expr {$pin_y / [llength $load_pins]}]
    incr sum_x $pin_x
    incr sum_y $pin_y
    set name [buffer_name echo_write_clock_ [$inst getName]]
    insert_buffer -buffer_cell $sram_tap_cell -load_pins $load_pins \
        -location [list [expr {double($pin_x) / $um}] [expr {double($pin_y) / $um}]] \
        -buffer_name $name -net_name $name
    set local [net_driver [$inst_pin getNet]]
    lappend local_inputs [sta::find_pin "[$local getName]/A"]
}
set centre_x [expr {$sum_x / [llength $local_inputs]}]
set centre_y [expr {$sum_y / [llength $local_inputs]}]
$write_mux setLocation $centre_x $centre_y
$write_inverter setLocation $centre_x $centre_y
insert_buffer -buffer_cell $sram_tap_cell -load_pins $local_inputs \
    -location [list [expr {double($centre_x) / $um}] [expr {double($centre_y) / $um}]] \
    -buffer_name echo_write_clock_root -net_name echo_write_clock_root
puts [format "clock tree: echo write clock driven from (%.0f %.0f) um through %d SRAM buffers" \
    [expr {double($centre_x) / $um}] [expr {double($centre_y) / $um}] [llength $local_inputs]]
estimate_parasitics -placement
set write_sinks [get_pins [list u_echo_*.u_sram/A_CLK u_echo_*.u_sram/A_BIST_CLK]]

# Tap the inverter of the ADC clock so that the SRAM pins take its falling
# edge when the registers take theirs. Those registers write the SRAMs half a
# cycle earlier, so this leg needs no advance. The functional mode does not
# time the core clock input, so tap it against its own pin, ahead of the
# SRAM pins by the advance and by the delay behind the mux.
set adc_input [$write_inverter findITerm A]
set core_input [$write_mux findITerm A1]
set behind_mux [expr {[mean_arrival $write_sinks 0.0] - [get_property [sta::find_pin u_echo_clock_mux.u_mux/A0] arrival_max_rise]}]
set target [dict get $register_means adc_clk]
lappend taps [retap adc_clk $adc_input $write_sinks fall $target clock_tap_echo_write_adc_clk]
set target [expr {[dict get $register_means core_clk] - $echo_write_advance - $behind_mux}]
lappend taps [retap core_clk $core_input [get_pins u_echo_clock_mux.u_mux/A1] rise $target clock_tap_echo_write_core_clk]

# Hang each SRAM read clock on a tap buffer from the core clock tree, so
# that it runs ahead of the registers
set core_nets [tree_nets $core_clock]
set tap_target [expr {[dict get $register_means core_clk] - $sram_clock_advance}]
puts [format "clock tree: SRAM read clock taps aim at %.3f ns" $tap_target]
set sram_insts {}
foreach iterm $sram_pins {
    if {[lsearch -exact $sram_insts [$iterm getInst]] < 0} {
        lappend sram_insts [$iterm getInst]
    }
}
set sram_taps {}
foreach inst $sram_insts {
    set target $tap_target
    if {$sram_advance_from_captures} {
        set target [expr {[capture_mean $inst] - $sram_clock_advance}]
    }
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
    set tap [pick_tap $core_nets 0 rise [expr {$target - $tap_delay}] $pin_x $pin_y]
    set load_pins {}
    foreach iterm $pins {
        $iterm connect [dict get $tap net]
        lappend load_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set name [buffer_name sram_clock_ [$inst getName]]
    lassign [[[dict get $tap driver] getInst] getLocation] driver_x driver_y
    set driver_x [expr {round($driver_x + $sram_tap_share * ($pin_x - $driver_x))}]
    set driver_y [expr {round($driver_y + $sram_tap_share * ($pin_y - $driver_y))}]
    insert_buffer -buffer_cell $sram_tap_cell -load_pins $load_pins \
        -location [list [expr {double($driver_x) / $um}] [expr {double($driver_y) / $um}]] \
        -buffer_name $name -net_name $name
    set name [[net_driver [[lindex $pins 0] getNet]] getName]
    set read_pins {}
    foreach pin $load_pins {
        if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
            lappend read_pins $pin
        }
    }
    lappend taps [list $name $read_pins rise $target $core_clock 0 0.0]
    lappend sram_taps [list $inst $name $read_pins]
    puts [format "clock tree: %s fed from %s (%.3f ns)" [$inst getName] [[dict get $tap net] getName] \
        [dict get $tap rise]]
}

# Correct each tap once its buffer and wire are timed
puts "clock tree: [correct_taps $taps] taps corrected"

# Move the clock gates whose registers lie far from their clock's mean once
# the other taps are in place, because the tree builder balances a gated
# branch against the free ones only coarsely, and a tap's load can slow a
# leaf that feeds a gate
estimate_parasitics -placement
set gate_taps {}
foreach clock_name [dict keys $clock_roots] {
    set gates [dict create]
    foreach branch [tree_nets [dict get $clock_roots $clock_name]] {
        foreach iterm [[dict get $branch net] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $clock_gate_cells} {
                dict set gates [$inst getName] $iterm
            }
        }
    }
    set target [dict get $register_means $clock_name]
    if {$gate_target_after_taps} {
        set target [register_mean $clock_name]
        puts [format "clock tree: %s rising-edge registers arrive at %.3f ns on average once the other taps are in\
            place" $clock_name $target]
    }
    set moved 0
    dict for {name iterm} $gates {
        lassign [branch_sinks [[[$block findInst $name] findITerm GCLK] getNet]] sinks inverted
        if {[llength $sinks] == 0 || $inverted} {
            continue
        }
        if {[catch {mean_arrival $sinks 0.0} mean]} {
            puts "clock tree: $name left in place, since no clock arrives at its registers in the functional mode"
            continue
        }
        if {abs($mean - $target) > $gate_branch_tolerance} {
            set tap_name [buffer_name clock_tap_ $name]
            lappend gate_taps [retap $clock_name $iterm $sinks rise $target $tap_name]
            incr moved
        }
    }
    puts "clock tree: $moved of [dict size $gates] clock gates on $clock_name moved to bring their registers to the mean"
}

# Correct the gate taps in the same way
puts "clock tree: [correct_taps $gate_taps] gate taps corrected"

# Aim each SRAM tap again at its own capture registers, which the gate taps
# have moved
if {$sram_advance_from_captures} {
    set retargeted {}
    foreach item $sram_taps {
        lassign $item inst name read_pins
        lappend retargeted [list $name $read_pins rise [expr {[capture_mean $inst] - $sram_clock_advance}] \
            $core_clock 0 0.0]
    }
    for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
        set moved [correct_taps $retargeted]
        puts "clock tree: $moved SRAM taps corrected against their capture registers"
        if {$moved == 0} {
            break
        }
    }
    set taps [lmap tap $taps {
        set index [lsearch -exact -index 0 $retargeted [lindex $tap 0]]
        expr {$index < 0 ? $tap : [lindex $retargeted $index]}
    }]
}
set taps [concat $taps $gate_taps]

# Legalize the tap buffers
detailed_placement
check_placement -verbose

# Show where each tap's sinks arrive against their target
estimate_parasitics -placement
foreach tap $taps {
    lassign $tap name sinks edge target nets inverted half
    puts [format "clock tree: %s sinks at %.3f ns, target %.3f ns" $name [mean_arrival $sinks $half] $target]
}

# Save
write_db $build/9_tree.odb
write_def $build/9_tree.def
puts "clock tree: built"
