# Scan stitching

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/6_global_place.odb
set block [ord::get_db_block]

# Clocks as they run during shift
read_mode_sdc shift

# Order flip-flops in lanes that run back and forth, starting at the end nearer (x, y).
# Empty lanes are skipped, so that each lane starts where the last one ended.
proc lane_order {insts start_x start_y lanes} {
    if {[llength $insts] == 0} {
        return {}
    }
    set y_values {}
    set x_values {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend x_values $x
        lappend y_values $y
    }
    set y0 [tcl::mathfunc::min {*}$y_values]
    set y1 [tcl::mathfunc::max {*}$y_values]
    set x0 [tcl::mathfunc::min {*}$x_values]
    set x1 [tcl::mathfunc::max {*}$x_values]
    set from_top [expr {abs($start_y - $y1) < abs($start_y - $y0)}]
    set from_east [expr {abs($start_x - $x1) < abs($start_x - $x0)}]
    set height [expr {max(1, $y1 - $y0 + 1)}]
    set members [dict create]
    foreach inst $insts x $x_values y $y_values {
        set lane [expr {int(double($y - $y0) / $height * $lanes)}]
        if {$from_top} {
            set lane [expr {$lanes - 1 - $lane}]
        }
        dict lappend members $lane [list $x $inst]
    }
    set result {}
    set turn $from_east
    foreach lane [lsort -integer [dict keys $members]] {
        set row [lsort -integer -index 0 [dict get $members $lane]]
        if {$turn} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend result [lindex $item 1]
        }
        set turn [expr {!$turn}]
    }
    return $result
}

# Find the scan flip-flops
set scan_flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
    }
}
puts "scan stitch: [dict size $scan_flops] scan flip-flops"

# Sort them by clock and edge
set clock_of [dict create]
set edge_of [dict create]
foreach {clock count} $scan_chains {
    foreach edge {rise fall} {
        foreach sta_inst [all_registers -${edge}_clock [get_clocks $clock] -cells -edge_triggered] {
            set name [[sta::sta_to_db_inst $sta_inst] getName]
            if {![dict exists $scan_flops $name]} {
                continue
            }
            if {[dict exists $clock_of $name]} {
                error "$name shifts on both [dict get $clock_of $name] and $clock"
            }
            dict set clock_of $name $clock
            dict set edge_of $name $edge
        }
    }
}
set unclocked {}
foreach name [dict keys $scan_flops] {
    if {![dict exists $clock_of $name]} {
        lappend unclocked $name
    }
}
if {[llength $unclocked] > 0} {
    error "[llength $unclocked] scan flip-flops have no shift clock, first [lrange $unclocked 0 9]"
}

# Find the scan inputs and outputs
set chain_total 0
foreach {clock count} $scan_chains {
    incr chain_total $count
}
set scan_in [dict create]
set scan_out [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    for {set k 0} {$k < $chain_total} {incr k} {
        if {[regexp "^[format $scan_in_pattern $k](\[./\]|$)" $name]} {
            dict set scan_in $k $inst
        }
        if {[regexp "^[format $scan_out_pattern $k](\[./\]|$)" $name] && [$inst findITerm A1] ne "NULL"} {
            dict set scan_out $k $inst
        }
    }
}
if {[dict size $scan_in] != $chain_total || [dict size $scan_out] != $chain_total} {
    error "found [dict size $scan_in] scan inputs and [dict size $scan_out] scan outputs for $chain_total chains"
}

# Cut each clock's flip-flops into chains of equal length by height
set chains {}
foreach {clock count} $scan_chains {
    set members {}
    dict for {name clock_name} $clock_of {
        if {$clock_name eq $clock} {
            set inst [dict get $scan_flops $name]
            lappend members [list [lindex [$inst getLocation] 1] $inst]
        }
    }
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    for {set c 0} {$c < $count} {incr c} {
        set first [expr {$total * $c / $count}]
        set last [expr {$total * ($c + 1) / $count - 1}]
        set insts {}
        foreach member [lrange $members $first $last] {
            lappend insts [lindex $member 1]
        }
        lappend chains [list $clock $insts]
    }
}

# Give each chain the scan input and output nearest its flip-flops
set centres {}
foreach chain $chains {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [lindex $chain 1] {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set size [llength [lindex $chain 1]]
    lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}

# Distance along x and y from a cell to a point
proc distance {inst point} {
    lassign [$inst getLocation] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}
set cost {}
for {set c 0} {$c < $chain_total} {incr c} {
    set row {}
    set allowed [dict get $scan_ports [lindex $chains $c 0]]
    for {set k 0} {$k < $chain_total} {incr k} {
        if {$k ni $allowed} {
            lappend row 1e12
            continue
        }
        lappend row [expr {[distance [dict get $scan_in $k] [lindex $centres $c]] \
            + [distance [dict get $scan_out $k] [lindex $centres $c]]}]
    }
    lappend cost $row
}

# Cheapest assignment of scan ports to chains, trying every order
# A port outside its clock's list costs far more than any wire.
proc best_assignment {cost c free} {
    if {[llength $free] == 0} {
        return [list 0 {}]
    }
    set best {}
    foreach k $free {
        set rest [best_assignment $cost [expr {$c + 1}] [lsearch -all -inline -not -exact $free $k]]
        set total [expr {[lindex $cost $c $k] + [lindex $rest 0]}]
        if {$best eq "" || $total < [lindex $best 0]} {
            set best [list $total [concat $k [lindex $rest 1]]]
        }
    }
    return $best
}
set ports_of_chain [lindex [best_assignment $cost 0 [lsort -integer [dict keys $scan_in]]] 1]

# Input pins of an instance
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Driver of a net behind any buffers and inverters, or an empty string for a port
proc driver_of {net} {
    while 1 {
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs [input_pins $driver]
        if {[llength $inputs] != 1 || [[$driver getMaster] isPad]} {
            return $driver
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Decide if a flip-flop is the first stage of a synchronizer: its data comes
# from a port, a constant or a flip-flop on another clock
proc first_stage {inst clock_of} {
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver eq "" || [[$driver getMaster] isPad]} {
        return 1
    }
    set driver_name [$driver getName]
    if {[dict exists $clock_of $driver_name]} {
        return [expr {[dict get $clock_of $driver_name] ne [dict get $clock_of [$inst getName]]}]
    }
    return [expr {[llength [input_pins $driver]] == 0}]
}

# Order, check and connect each chain
set um [$block getDbUnitsPerMicron]
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock\tedge"
set index 0
foreach chain $chains k $ports_of_chain {
    lassign $chain clock insts
    set in_inst [dict get $scan_in $k]
    set out_inst [dict get $scan_out $k]
    lassign [$in_inst getLocation] in_x in_y

    # Falling-edge flip-flops lead, so each value moves one place per cycle
    set falling {}
    set rising {}
    foreach inst $insts {
        if {[dict get $edge_of [$inst getName]] eq "fall"} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [lane_order $falling $in_x $in_y $scan_lanes]
    if {[llength $order] > 0} {
        lassign [[lindex $order end] getLocation] in_x in_y
    }
    set order [concat $order [lane_order $rising $in_x $in_y $scan_lanes]]

    # Move the nearest eligible flip-flop to the end if the last one is a first stage
    if {[first_stage [lindex $order end] $clock_of]} {
        set moved 0
        for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
            set candidate [lindex $order $i]
            if {![first_stage $candidate $clock_of] && ([dict get $edge_of [$candidate getName]] eq "rise" \
                    || [llength $rising] == 0)} {
                set order [concat [lreplace $order $i $i] [list $candidate]]
                set moved 1
                break
            }
        }
        if {!$moved} {
            error "chain $k on $clock has no flip-flop that may end it"
        }
    }

    # Connect the scan input, the chain and the scan output, whose nets are
    # free to change once they serve their chain
    set in_pin {}
    foreach iterm [$in_inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set in_pin [[$iterm getMTerm] getName]
        }
    }
    set previous [output_net $in_inst $in_pin]
    $previous setDoNotTouch 0
    set position 0
    set hops 0
    set longest 0
    set before $in_inst
    foreach inst [concat $order [list $out_inst]] {
        set hop [distance $inst [$before getLocation]]
        set hops [expr {$hops + $hop}]
        set longest [expr {max($longest, $hop)}]
        set before $inst
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        puts $chain_file "$k\t$position\t[$inst getName]\t$clock\t[dict get $edge_of [$inst getName]]"
        incr position
    }

    # The scan output must be held by a tie cell or a constant net
    set tail_pin [$out_inst findITerm A1]
    set tie_net [$tail_pin getNet]
    if {$tie_net ne "NULL"} {
        $tie_net setDoNotTouch 0
    }
    set tie [driver_of $tie_net]
    if {$tie ne "" && [llength [input_pins $tie]] > 0} {
        error "[$out_inst getName]/A1 is driven by [$tie getName], not tied low"
    }
    $tail_pin connect $previous

    # Remove the tie cell, or the constant net, if it now serves nothing else
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        if {$tie ne ""} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }

    puts [format "scan stitch: chain %d on %s, %d flip-flops (%d falling), from %s to %s, %.1f mm long, longest hop %.0f um" \
        $k $clock [llength $order] [llength $falling] [$in_inst getName] [$out_inst getName] \
        [expr {$hops / 1000.0 / $um}] [expr {double($longest) / $um}]]
    incr index
}
close $chain_file

# Save
write_db $build/7_scan_stitch.odb
write_def $build/7_scan_stitch.def
puts "scan stitch: $index chains written to $build/scan_chains.tsv"
