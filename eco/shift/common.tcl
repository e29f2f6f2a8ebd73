# Output shift ECO procedures

# Net of the released layout that a reference of the cone list names,
# created where the pin has none
proc reference_net {reference} {
    set block [ord::get_db_block]
    switch [dict get $reference kind] {
        new {
            set source [dict get $reference net]
            if {![dict exists $::new_nets $source]} {
                set net [odb::dbNet_create $block $::new_net_prefix[incr ::net_count]]
                dict set ::new_nets $source $net
            }
            return [dict get $::new_nets $source]
        }
        old - register {
            set inst [$block findInst [dict get $reference inst]]
            if {$inst eq "NULL"} {
                error "no instance [dict get $reference inst] for a cone input"
            }
            set iterm [$inst findITerm [dict get $reference pin]]
            if {$iterm eq "NULL"} {
                error "[dict get $reference inst] has no pin [dict get $reference pin]"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $::new_net_prefix[incr ::net_count]]
                dict set ::new_nets "[dict get $reference inst]/[dict get $reference pin]" $net
                $iterm connect $net
            }
            return $net
        }
        port {
            set net [$block findNet [dict get $reference name]]
            if {$net eq "NULL"} {
                error "no net [dict get $reference name] for a cone input"
            }
            return $net
        }
        const {
            set master [expr {[dict get $reference value] ? $::spare_tie_high : $::spare_tie_low}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
                $::new_cell_prefix[incr ::tie_count]_tie]
            lappend ::created $tie
            set pin [expr {[dict get $reference value] ? "L_HI" : "L_LO"}]
            set net [odb::dbNet_create $block $::new_net_prefix[incr ::net_count]]
            dict set ::new_nets "[$tie getName]/$pin" $net
            [$tie findITerm $pin] connect $net
            return $net
        }
        default {
            error "unknown reference [dict get $reference kind]"
        }
    }
}
set new_nets [dict create]
set net_count 0
set tie_count 0

# Connect a pin as a reference of the cone list says
proc connect_reference {iterm reference} {
    if {[dict get $reference kind] eq "open"} {
        return
    }
    set net [reference_net $reference]
    if {[$iterm getNet] eq $net} {
        return
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Whether a net still has a load other than antenna diodes
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
            return 1
        }
    }
    return 0
}
set antenna_cell sg13g2_antennanp

# Whether the sweep may remove a cell: logic of the kit, with no state
proc sweepable {inst} {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isDoNotTouch]} {
        return 0
    }
    set name [$master getName]
    return [expr {![string match -nocase {*df*} $name] && ![string match {*lgcp*} $name]
        && ![regexp {^sg13g2_dl[lh]} $name]}]
}

# Remove the cells behind the given nets that drive nothing any more, and
# the diodes on the dead nets; return the removed cells with their masters
proc sweep_dead {nets} {
    set removed {}
    set work $nets
    while {[llength $work] > 0} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[catch {$net getName}] || [has_load $net]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![sweepable $driver]} {
            continue
        }
        set dead 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            } else {
                lappend outputs [$iterm getNet]
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
        foreach dead_net $outputs {
            foreach iterm [$dead_net getITerms] {
                set diode [$iterm getInst]
                lappend removed [list [$diode getName] [[$diode getMaster] getName]]
                odb::dbInst_destroy $diode
            }
            dict set ::touched [$dead_net getName] 0
            odb::dbNet_destroy $dead_net
        }
        foreach input $inputs {
            dict set ::touched [$input getName] 1
            lappend work $input
        }
    }
    return $removed
}

# Give each new cell the centre of the placed cells that share its nets,
# taking the new cells with the most placed neighbours first
proc place_near {insts} {
    set ::target_of [dict create]
    set core [[ord::get_db_block] getCoreArea]
    set waiting $insts
    for {set pass 0} {$pass < 8 && [llength $waiting] > 0} {incr pass} {
        set still {}
        foreach inst $waiting {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $::target_of [$neighbour getName]]} {
                        lassign [dict get $::target_of [$neighbour getName]] x y
                    } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIXED FIRM}} {
                        lassign [$neighbour getLocation] x y
                    } else {
                        continue
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count == 0} {
                lappend still $inst
                continue
            }
            set x [expr {min(max(int($sum_x / $count), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set y [expr {min(max(int($sum_y / $count), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            dict set ::target_of [$inst getName] [list $x $y]
        }
        set waiting $still
    }
    if {[llength $waiting] > 0} {
        error "[llength $waiting] new cells have no placed neighbour, first [[lindex $waiting 0] getName]"
    }
    foreach inst $insts {
        lassign [dict get $::target_of [$inst getName]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Number of loads on a net
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
            incr count
        }
    }
    return $count
}

# The mean arrival of a net's loads when every load is a register clock pin
# in the arrival table (pin to late arrival), or "" when one is not: a net
# that also drives a clock gate, a buffer or an unlisted pin is no leaf.
proc leaf_arrival {net arrivals skip} {
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $skip} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
            continue
        }
        set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![dict exists $arrivals $pin]} {
            return ""
        }
        set total [expr {$total + [dict get $arrivals $pin]}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$total / $count}]
}

# The net of a buffer tree below the root, nearest the instance, that drives
# the named pin of other cells with the root's polarity, has room for one
# more load and drives none of the pins to avoid. The tree may hold pairs of
# inverters. With a leaf table (keys pins, mean and window), the net must
# also be a leaf whose loads arrive on average within the window of the
# mean, so that a new flip-flop takes the clock with the others and not
# ahead of a clock gate's branch.
proc nearest_tree_net {inst root pin_name limit {avoid {}} {leaves {}}} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    set work [list [list $root 0]]
    set seen [dict create]
    while {[llength $work] > 0} {
        lassign [lindex $work 0] net inverted
        set work [lrange $work 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set serves 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {$load eq $inst} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq $pin_name} {
                set serves 1
            }
            set master_name [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
                set flip [string match sg13g2_inv_* $master_name]
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend work [list [$out getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
        if {!$serves || $inverted || [load_count $net] >= $limit} {
            continue
        }
        set tight 0
        foreach iterm [$net getITerms] {
            if {[dict exists $avoid "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
                set tight 1
            }
        }
        if {$tight} {
            continue
        }
        if {[dict size $leaves] > 0} {
            set arrival [leaf_arrival $net [dict get $leaves pins] $inst]
            if {$arrival eq "" || abs($arrival - [dict get $leaves mean]) > [dict get $leaves window]} {
                continue
            }
        }
        set driver_location ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_location [[$iterm getInst] getLocation]
            }
        }
        if {$driver_location eq ""} {
            continue
        }
        set distance [expr {abs([lindex $driver_location 0] - $x) + abs([lindex $driver_location 1] - $y)}]
        # A leaf's new wire joins its route at the nearest pin, so measure
        # to the nearest of its cells and keep the new wire short
        if {[dict size $leaves] > 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lassign [[$iterm getInst] getLocation] pin_x pin_y
                    set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
                }
            }
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net below [$root getName] drives $pin_name with room for [$inst getName]"
    }
    return $best
}

# Rows of a tab-separated table whose first line is the given header, each
# row a list of its fields; a different header or a short row is an error
proc read_table {file_name header} {
    set file [open $file_name]
    gets $file first
    if {$first ne [join $header \t]} {
        close $file
        error "unexpected header in $file_name: $first"
    }
    set rows {}
    while {[gets $file line] >= 0} {
        set row [split $line \t]
        if {[llength $row] != [llength $header]} {
            close $file
            error "unreadable line in $file_name: $line"
        }
        lappend rows $row
    }
    close $file
    return $rows
}

# Chains of a chain file: chain number to a list of {instance clock edge}
proc read_chains {file_name} {
    set chains [dict create]
    foreach row [read_table $file_name {chain position instance clock edge}] {
        lassign $row chain position instance clock edge
        if {[llength [dict get [dict merge [dict create $chain {}] $chains] $chain]] != $position} {
            error "chain $chain of $file_name is out of order at $instance"
        }
        dict lappend chains $chain [list $instance $clock $edge]
    }
    return $chains
}

proc write_chains {chains file_name} {
    set file [open $file_name w]
    puts $file "chain\tposition\tinstance\tclock\tedge"
    foreach chain [lsort -integer [dict keys $chains]] {
        set position 0
        foreach member [dict get $chains $chain] {
            lassign $member instance clock edge
            puts $file "$chain\t$position\t$instance\t$clock\t$edge"
            incr position
        }
    }
    close $file
}

# Scan input pin that follows a place in a chain: the next flip-flop's
# SCD, or the chain's scan output
proc next_scan_pin {chains chain index} {
    set block [ord::get_db_block]
    set members [dict get $chains $chain]
    if {$index < [llength $members]} {
        return [[$block findInst [lindex $members $index 0]] findITerm SCD]
    }
    foreach inst [$block getInsts] {
        if {[regexp "^[format $::scan_out_pattern $chain](\[./\]|$)" [$inst getName]] \
                && [$inst findITerm A1] ne "NULL"} {
            return [$inst findITerm A1]
        }
    }
    error "chain $chain has no scan output"
}

# Splice each new flip-flop into the shortest chain, at its end, which lies
# after its last falling-edge flip-flop, and return the new chains. The end
# keeps the new flip-flops away from the formatter's out_phase flip-flops,
# which follow the falling-edge ones in their chains and would otherwise
# capture a core_clk flip-flop's scan output with far too little hold in
# the functional modes.
proc stitch_new {registers chains allowed} {
    set block [ord::get_db_block]
    set after [dict create]
    foreach chain $allowed {
        set last -1
        set index 0
        foreach member [dict get $chains $chain] {
            if {[lindex $member 2] eq "fall"} {
                set last $index
            }
            incr index
        }
        if {$last == [llength [dict get $chains $chain]] - 1} {
            error "chain $chain ends on a falling-edge flip-flop"
        }
        dict set after $chain [llength [dict get $chains $chain]]
    }
    foreach register $registers {
        set inst [$block findInst [dict get $register name]]
        lassign [$inst getLocation] x y
        set shortest [tcl::mathfunc::min {*}[lmap chain $allowed {llength [dict get $chains $chain]}]]
        set best ""
        foreach chain $allowed {
            if {[llength [dict get $chains $chain]] != $shortest} {
                continue
            }
            set index [dict get $after $chain]
            set pin [next_scan_pin $chains $chain $index]
            lassign [[$pin getInst] getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $chain $distance]
            }
        }
        set chain [lindex $best 0]
        set index [dict get $after $chain]
        set next_pin [next_scan_pin $chains $chain $index]

        # Take the scan path at the output of the place before, so that any
        # hold cells in front of the next flip-flop stay there. Only a buffer
        # or delay cell that serves the scan path alone is passed.
        set load $next_pin
        set source_net [$next_pin getNet]
        while 1 {
            set driver [net_driver $source_net]
            if {$driver eq "" || ![hold_cell_master [$driver getMaster]] || [load_count $source_net] != 1} {
                break
            }
            set load [lindex [input_iterms $driver] 0]
            set source_net [$load getNet]
        }
        $load disconnect
        $load connect [[$inst findITerm Q] getNet]
        dict set ::touched [$source_net getName] 1

        # Delay the scan input where the place before shifts on the same edge
        set before_edge [expr {$index > 0 ? [lindex [dict get $chains $chain] [expr {$index - 1}] 2] : "port"}]
        if {$before_edge eq "fall"} {
            [$inst findITerm SCD] connect $source_net
        } else {
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_delay_cell] \
                $::new_cell_prefix[incr ::tie_count]_scan_delay]
            set delayed [odb::dbNet_create $block $::new_net_prefix[incr ::net_count]]
            [$delay findITerm A] connect $source_net
            [$delay findITerm X] connect $delayed
            [$inst findITerm SCD] connect $delayed
            lassign [$inst getLocation] dx dy
            $delay setLocation $dx $dy
            $delay setPlacementStatus PLACED
            lappend ::scan_delays $delay
            dict set ::touched [$delayed getName] 1
        }
        set members [dict get $chains $chain]
        dict set chains $chain [linsert $members $index [list [$inst getName] core_clk rise]]
        dict set after $chain [expr {$index + 1}]
        puts "eco patch: [$inst getName] joins chain $chain at place $index"
    }
    return $chains
}

# Driver of a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_iterms {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Whether a master is a buffer or delay cell that hold repair uses
proc hold_cell_master {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}
set scan_delays {}

# Legalize the given cells with every other placed cell locked
proc legalize {movable} {
    set names [dict create]
    foreach inst $movable {
        dict set names [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Write each endpoint's worst setup and hold slack in every scene, where it
# is below the bound
proc write_slacks {file_name bound} {
    set out [open $file_name w]
    puts $out "scene\tcheck\tendpoint\tslack_ns"
    foreach scene $::scenes {
        foreach {kind check} {max setup min hold} {
            foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 10000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $bound] {
                puts $out [format "%s\t%s\t%s\t%.4f" $scene $check [get_full_name [get_property $path endpoint]] \
                    [get_property $path slack]]
            }
        }
    }
    close $out
}

# Pins over a slew, capacitance or fanout limit
proc electrical_pins {report_file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
    set file [open $report_file]
    set pins {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}
