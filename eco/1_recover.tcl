# Hold cell and diode recovery

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set start $::env(ECO_START)
set build $::env(ECO_DIR)
set parasitics $::env(ECO_PARASITICS)
set reports $build/reports
file mkdir $reports

# Read the released layout and time it in every mode at every sign-off
# corner, on the sign-off's own extraction of it
read_corner_libraries
read_db $start
set block [ord::get_db_block]
set ::clock_tree_built 1
time_scenes [lmap corner $eco_corners {file join $parasitics [dict get $corner_names $corner].spef}]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Worst hold slack through a cell's output, less the cell's own delay on
# that path, over both transitions and every scene, with the scene and the
# endpoint. Removing the cell takes that delay off every path through it.
proc hold_room {inst_name} {
    set output [get_pins $inst_name/X]
    set room 1e9
    set where ""
    set endpoint ""
    foreach scene $::scenes {
        foreach through {-rise_through -fall_through} {
            set path [lindex [find_timing_paths $through $output -path_delay min -scenes $scene] 0]
            if {$path eq ""} {
                continue
            }
            set arrivals [dict create]
            foreach point [get_property $path points] {
                dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            set delay [expr {[dict get $arrivals $inst_name/X] - [dict get $arrivals $inst_name/A]}]
            set value [expr {[get_property $path slack] - $delay}]
            if {$value < $room} {
                set room $value
                set where $scene
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
    }
    return [list $room $where $endpoint]
}

# Worst hold slack through a cell's output over every scene
proc hold_slack {inst_name} {
    set worst 1e9
    foreach scene $::scenes {
        set path [lindex [find_timing_paths -through [get_pins $inst_name/X] -path_delay min -scenes $scene] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Load pins of a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Whether a net's slew and load stay within the share of their limits in
# every scene, as the timer reads them; a report without both fails
proc electrical_ok {net_name} {
    tee -quiet -variable report [list report_check_types -max_slew -max_capacitance -verbose -digits 4 \
        -net $net_name]
    if {![regexp {max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)} $report -> slew_limit slew]
            || ![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $report -> load_limit load]} {
        return 0
    }
    return [expr {$slew <= $::electrical_share * $slew_limit && $load <= $::electrical_share * $load_limit}]
}

# Whether the paths through a net's driver keep the setup floor in every
# scene
proc setup_ok {net_name} {
    set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    foreach scene $::scenes {
        set path [lindex [find_timing_paths -through $pin -path_delay max -scenes $scene] 0]
        if {$path ne "" && [get_property $path slack] < $::setup_floor} {
            return 0
        }
    }
    return 1
}

# Whether the cell's driver can take the cell's loads within the fanout
# limit. A cell at a port is kept, since the port's other end lies outside.
proc driver_takes_fanout {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {[llength [$input_net getBTerms]] > 0 || [llength [$output_net getBTerms]] > 0
            || [$input_net getFirstOutput] eq "NULL"} {
        return 0
    }
    set fanout [expr {[llength [net_loads $input_net]] - 1 + [llength [net_loads $output_net]]}]
    return [expr {$fanout <= $::max_fanout}]
}

# What a cell's removal undoes: its master, place, driver and loads
proc cell_record {inst} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set loads {}
    foreach iterm [net_loads [[$inst findITerm X] getNet]] {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$driver getInst] getName] [[$driver getMTerm] getName] $loads]
}

# Put a removed cell back where it stood, between its driver and its loads,
# on a new output net. Returns the two nets, which need routing again.
proc put_back {record} {
    lassign $record name master_name location orient driver_name driver_pin loads
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set input_net [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    set output_net [odb::dbNet_create $block ${name}_out]
    foreach load $loads {
        lassign $load load_name load_pin
        set iterm [[$block findInst $load_name] findITerm $load_pin]
        $iterm disconnect
        $iterm connect $output_net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    return [list [$input_net getName] [$output_net getName]]
}

# Collect the hold cells: the buffers that hold repair inserted and every
# delay cell
set candidates {}
foreach inst [$block getInsts] {
    if {[hold_cell $inst]} {
        lappend candidates $inst
    }
}
puts "recover: [llength $candidates] hold cells"
write_hold_slacks $reports/hold_before.tsv

# Free the delay cells that the placement put behind the ADC pads, which it
# kept from the repairs, so that they are judged like the others
foreach inst $candidates {
    $inst setDoNotTouch 0
}

# Endpoints of every hold path through a cell's output, in any mode
proc hold_endpoints {inst_name} {
    set endpoints {}
    foreach path [find_timing_paths -through [get_pins $inst_name/X] -path_delay min -scenes $::scenes \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    return $endpoints
}

# Remove the cells in rounds. Each round ranks the cells left by their room
# and removes those that keep the bound, but no two with a hold endpoint in
# common, since two cells on one path would each count the other's delay as
# slack. A cell without room stays, because later removals only take room.
set target [expr {$hold_bound + $correlation_margin}]
set decisions [open $reports/eco_cells.tsv w]
puts $decisions "cell\tmaster\tnew_master\tdecision\troom_ns\tscene\tendpoint\tround"
set touched {}
set kept {}
set removed 0
set open_cells [lmap inst $candidates {$inst getName}]
set round 0
while {[llength $open_cells] > 0} {
    incr round
    set ranked {}
    foreach name $open_cells {
        lappend ranked [list $name {*}[hold_room $name]]
    }
    set claimed [dict create]
    set chosen {}
    set open_cells {}
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lassign $entry name room scene endpoint
        set inst [$block findInst $name]
        if {$scene eq "" || $room < $target || ![driver_takes_fanout $inst]} {
            lappend kept [list $name [[$inst getMaster] getName] $room $scene $endpoint kept]
            continue
        }
        set endpoints [hold_endpoints $name]
        set shared 0
        foreach endpoint_name $endpoints {
            if {[dict exists $claimed $endpoint_name]} {
                set shared 1
                break
            }
        }
        if {$shared} {
            lappend open_cells $name
            continue
        }
        foreach endpoint_name $endpoints {
            dict set claimed $endpoint_name 1
        }
        lappend chosen [list $room $scene $endpoint [cell_record $inst]]
    }

    # Remove the round's cells, then put back each whose driver breaks the
    # share of its slew or load limit with the cell's loads, or slows a path
    # through it below the setup floor
    set passed 0
    if {[llength $chosen] > 0} {
        remove_buffers [lmap entry $chosen {lindex $entry 3 0}]
    }
    foreach entry $chosen {
        lassign $entry room scene endpoint record
        lassign $record name master_name location orient driver_name driver_pin
        set net_name [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
        set net_name [$net_name getName]
        if {[electrical_ok $net_name] && [setup_ok $net_name]} {
            puts $decisions [format "%s\t%s\t-\tremoved\t%.3f\t%s\t%s\t%d" $name $master_name $room $scene \
                $endpoint $round]
            lappend touched $net_name
            incr passed
            continue
        }
        lappend touched {*}[put_back $record]
        lappend kept [list $name $master_name $room $scene $endpoint "kept (slew, load or setup)"]
    }
    global_connect
    incr removed $passed
    puts "recover: round $round removed $passed hold cells, [llength $open_cells] wait"
}
puts "recover: $removed hold cells removed"

# Downsize the cells that stay, in rounds. Each round gives every cell left
# its next smaller master, shortest delay first, times them together and
# puts back each whose hold paths lose the bound, or whose output breaks the
# share of its slew or load limit or the setup floor. Putting a cell back
# only adds delay, so the cells that pass keep the bound.
set resized 0
set resized_to [dict create]
set trials [dict create]
foreach entry $kept {
    lassign $entry name master_name room scene endpoint decision
    if {$scene ne "" && $decision eq "kept" && [dict exists $downsize_cells $master_name]} {
        dict set trials $name [dict get $downsize_cells $master_name]
    }
}
while {[dict size $trials] > 0} {
    dict for {name smaller} $trials {
        replace_cell $name [lindex $smaller 0]
    }
    set failed {}
    dict for {name smaller} $trials {
        set inst [$block findInst $name]
        set output_net [[[$inst findITerm X] getNet] getName]
        if {[hold_slack $name] < $target || ![electrical_ok $output_net] || ![setup_ok $output_net]} {
            lappend failed $name
            continue
        }
        lappend touched [[[$inst findITerm A] getNet] getName] $output_net
        dict set resized_to $name [lindex $smaller 0]
        dict unset trials $name
        incr resized
    }
    foreach name $failed {
        set smaller [dict get $trials $name]
        set entry [lsearch -inline -index 0 $kept $name]
        replace_cell $name [lindex $entry 1]
        if {[llength $smaller] > 1} {
            dict set trials $name [lrange $smaller 1 end]
        } else {
            dict unset trials $name
        }
    }
}
foreach entry $kept {
    lassign $entry name master_name room scene endpoint decision
    set new_master "-"
    if {[dict exists $resized_to $name]} {
        set decision resized
        set new_master [dict get $resized_to $name]
    }
    if {$scene eq ""} {
        set decision "kept (no hold path)"
        set room "-"
        set endpoint "-"
    } else {
        set room [format %.3f $room]
    }
    puts $decisions "$name\t$master_name\t$new_master\t$decision\t$room\t$scene\t$endpoint\t-"
}
puts "recover: $resized hold cells resized"

# Remove each diode whose net has no SRAM pin and passes the antenna rules
# without it. The SRAMs' LEF has no antenna values, so a net on an SRAM pin
# keeps its diode; the router checks every other net from the cells' LEF.
set diodes_removed 0
set diodes_kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![matches_any $name $diode_patterns]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    set on_sram 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set on_sram 1
        }
    }
    set net_name [$net getName]
    set reason "SRAM pin"
    if {!$on_sram} {
        [$inst findITerm A] disconnect
        if {[check_antennas -net $net_name] == 0} {
            odb::dbInst_destroy $inst
            lappend touched $net_name
            puts $decisions "$name\tsg13g2_antennanp\t-\tremoved\t-\t-\t$net_name\t-"
            incr diodes_removed
            continue
        }
        [$inst findITerm A] connect $net
        set reason "antenna rule"
    }
    puts $decisions "$name\tsg13g2_antennanp\t-\tkept ($reason)\t-\t-\t$net_name\t-"
    incr diodes_kept
}
close $decisions
puts "recover: $diodes_removed diodes removed, $diodes_kept kept"

# Write the ECO's own hold timing, whose touched endpoints the sign-off
# of the ECO's layout is compared with
write_hold_slacks $reports/hold_after.tsv

# List the touched nets for the router
set touched [lsort -unique $touched]
set touched_file [open $build/touched_nets.txt w]
foreach net_name $touched {
    if {[$block findNet $net_name] ne "NULL"} {
        puts $touched_file $net_name
    }
}
close $touched_file
puts "recover: [llength $touched] nets to route again"

# Save
write_db $build/1_recover.odb
puts "recover: done"
