# Output shift patch

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(ECO2_DIR)
set reports $build/reports
file mkdir $reports
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(ECO2_START)
set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]

# Read the cones that the comparison found
source $build/cones.tcl
set patch [dict create registers $cones_registers cells $cones_cells changed $cones_changed]

# Free the filled sites
remove_fillers

# Create the new flip-flops as scan flip-flops, and the cone cells
set created {}
set cell_names [dict create]
set index 0
foreach register [dict get $patch registers] {
    set master [$db findMaster [dict get $register master]]
    if {$master eq "NULL"} {
        error "no master [dict get $register master]"
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "[dict get $register master] has no scan twin"
    }
    # Escape the bit index as the database holds the names read from the netlist
    set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} [dict get $register name]]]
    lappend created $inst
    dict set cell_names [dict get $register name] [dict get $register name]
}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master]"
    }
    set name $new_cell_prefix$index
    incr index
    set inst [odb::dbInst_create $block $master $name]
    lappend created $inst
    dict set cell_names [dict get $cell name] $name
}
puts "eco patch: [llength [dict get $patch registers]] flip-flops and [llength [dict get $patch cells]] cone cells created"

# Connect the cone cells and the flip-flops' data pins
set new_nets [dict create]
set touched [dict create]
foreach cell [dict get $patch cells] {
    set inst [$block findInst [dict get $cell_names [dict get $cell name]]]
    dict for {pin reference} [dict get $cell pins] {
        connect_reference [$inst findITerm $pin] $reference
    }
}
foreach register [dict get $patch registers] {
    set inst [$block findInst [dict get $register name]]
    dict for {pin reference} [dict get $register pins] {
        if {$pin in {CLK RESET_B}} {
            continue
        }
        connect_reference [$inst findITerm $pin] $reference
    }
    connect_reference [$inst findITerm Q] [dict create kind register inst [dict get $register name] pin Q]
}

# Move the changed endpoints to their new cones, and note the nets they leave
set left {}
foreach item [dict get $patch changed] {
    set inst [$block findInst [dict get $item inst]]
    if {$inst eq "NULL"} {
        error "no instance [dict get $item inst] in the released layout"
    }
    set iterm [$inst findITerm [dict get $item pin]]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend left $old_net
        dict set touched [$old_net getName] 1
    }
    $iterm disconnect
    connect_reference $iterm [dict get $item driver]
}

# Remove the cells that now drive nothing, with the diodes on their nets
set removed [sweep_dead $left]
puts "eco patch: [llength $removed] cells of the old cones removed"
set removed_file [open $reports/removed_cells.tsv w]
puts $removed_file "instance\tmaster"
foreach item $removed {
    puts $removed_file [join $item \t]
}
close $removed_file

# Place each new cell at the centre of what it connects, nearest first
place_near $created
legalize $created
set moved 0.0
foreach inst $created {
    lassign [$inst getLocation] x y
    lassign [dict get $::target_of [$inst getName]] tx ty
    set moved [expr {max($moved, (abs($x - $tx) + abs($y - $ty)) / double($um))}]
}
puts [format "eco patch: new cells legalized, largest move %.1f um" $moved]

# Hang the new flip-flops on the nearest leaf of their clock tree with room,
# and on the nearest buffer of their reset tree that drives no reset pin
# whose recovery check the released layout passes by less than the goal and
# the check's window
set tight_resets [dict create]
foreach row [read_table $reports/baseline_slacks.tsv {scene check endpoint slack_ns}] {
    lassign $row scene check endpoint slack
    if {$check eq "setup" && [string match */RESET_B $endpoint]} {
        dict set tight_resets $endpoint 1
    }
}
puts "eco patch: [dict size $tight_resets] reset pins with little recovery slack are left alone"
# Read the released layout's core_clk register arrivals, for leaves that
# take a new flip-flop at the registers' mean clock
set arrivals [dict create]
set total 0.0
foreach row [read_table $reports/baseline_clock_arrivals.tsv {pin late_ns}] {
    lassign $row pin late
    if {![string is double -strict $late]} {
        error "unreadable arrival line: $row"
    }
    dict set arrivals $pin $late
    set total [expr {$total + $late}]
}
if {[dict size $arrivals] == 0} {
    error "no arrival in $reports/baseline_clock_arrivals.tsv"
}
set leaves [dict create pins $arrivals mean [expr {$total / [dict size $arrivals]}] window $leaf_arrival_window]
puts [format "eco patch: leaves within %.3f ns of the registers' mean arrival, %.3f ns, take new flip-flops" \
    $leaf_arrival_window [dict get $leaves mean]]
set scan_enable [pad_core_net $scan_enable_port]
foreach register [dict get $patch registers] {
    set inst [$block findInst [dict get $register name]]
    set clock_root [reference_net [dict get $register pins CLK]]
    set reset_root [reference_net [dict get $register pins RESET_B]]
    set leaf [nearest_tree_net $inst $clock_root CLK $leaf_fanout_limit {} $leaves]
    puts [format "eco patch: [$inst getName] takes a leaf of mean arrival %.3f ns" \
        [leaf_arrival $leaf $arrivals $inst]]
    [$inst findITerm CLK] connect $leaf
    set reset [nearest_tree_net $inst $reset_root RESET_B $leaf_fanout_limit $tight_resets]
    [$inst findITerm RESET_B] connect $reset
    set enable [nearest_tree_net $inst $scan_enable SCE $leaf_fanout_limit]
    [$inst findITerm SCE] connect $enable
    foreach net [list $leaf $reset $enable] {
        dict set touched [$net getName] 1
    }
    puts "eco patch: [$inst getName] on clock [$leaf getName], reset [$reset getName], scan enable [$enable getName]"
}

# Stitch the new flip-flops into the core_clk chains
set chains [read_chains $::env(ECO2_CHAINS)]
set chains [stitch_new [dict get $patch registers] $chains $shift_chains]
write_chains $chains $build/scan_chains.tsv
lappend created {*}$scan_delays
legalize $scan_delays

# Note every net of the new cells
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
global_connect

# Save
set sources [dict create]
dict for {source name} $cell_names {
    dict set sources $name $source
}
set created_file [open $reports/created_cells.tsv w]
puts $created_file "instance\tmaster\tsource"
foreach inst $created {
    set source [expr {[dict exists $sources [$inst getName]] ? [dict get $sources [$inst getName]] : "-"}]
    puts $created_file "[$inst getName]\t[[$inst getMaster] getName]\t$source"
}
close $created_file
set touched_file [open $build/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $touched_file $name
    }
}
close $touched_file
write_db $build/1_patch.odb
puts "eco patch: [dict size $touched] nets touched"
