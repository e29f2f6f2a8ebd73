# Pad ring

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# Find the pad of each port
set pad_of [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            dict set pad_of [$bterm getName] $inst
        }
    }
}

# List the supply pads of each kind by name
set supply_pads [dict create]
dict for {kind master_name} $supply_pad_masters {
    set insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend insts [$inst getName]
        }
    }
    dict set supply_pads $kind [lsort -dictionary $insts]
}

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^(VDD|VDD!|VDDARRAY!|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|VSS!|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset [expr {$seal_ring_space + $bond_pad_size}]

# Place the pads of each side
set die [expr {double([[$block getDieArea] xMax]) / $um}]
set ring_start [expr {$seal_ring_space + $bond_pad_size + $pad_depth}]
set row_length [expr {$die - 2 * $ring_start}]
set placed_pads {}
foreach {side_name row_name} {west IO_WEST south IO_SOUTH north IO_NORTH east IO_EAST} {
    set names [set pads_$side_name]
    set count [llength $names]

    # Give the gaps next to supply pads their minimum and share the rest
    set gap_widths [pad_gaps $names]
    set spare [expr {$row_length - $count * $pad_width - [tcl::mathop::+ {*}$gap_widths]}]
    if {$spare < 0} {
        error "the $side_name side is too short for its pads"
    }
    set extra [expr {floor($spare / ($count + 1))}]

    set position [expr {$ring_start + floor(($spare - $extra * ($count + 1)) / 2)}]
    for {set i 0} {$i < $count} {incr i} {
        set name [lindex $names $i]
        set position [expr {$position + [lindex $gap_widths $i] + $extra}]
        if {[dict exists $supply_pad_masters $name]} {
            # Prefer a supply pad named for this side
            set remaining [dict get $supply_pads $name]
            if {[llength $remaining] == 0} {
                error "no $name pad is left for the $side_name side"
            }
            set pick [lsearch -regexp $remaining "_${side_name}(\[._\]|$)"]
            if {$pick < 0} {
                set pick 0
            }
            set inst_name [lindex $remaining $pick]
            dict set supply_pads $name [lreplace $remaining $pick $pick]
        } elseif {[dict exists $pad_of $name]} {
            set inst_name [[dict get $pad_of $name] getName]
        } else {
            error "port $name has no pad"
        }
        place_pad -row $row_name -location $position $inst_name
        lappend placed_pads $inst_name
        set position [expr {$position + $pad_width}]
    }
    puts [format "pads: %d on the %s side, %.0f um between pads" $count $side_name $extra]
}

# Check that every pad has a place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
        error "pad [$inst getName] of [[$inst getMaster] getName] is in no side list"
    }
}

# Fill the ring
place_corners $corner_master
foreach row_name {IO_WEST IO_SOUTH IO_NORTH IO_EAST} {
    place_io_fill -row $row_name {*}$pad_fillers
}
connect_by_abutment

# Place the bond pads outside the pad cells
place_bondpad -bond $bond_pad_master -offset [list [expr {($pad_width - $bond_pad_size) / 2.0}] -$bond_pad_size] \
    $placed_pads
remove_io_rows

# Give every port a pin on its pad, where the bond pads have not
set pad_pins {}
dict for {port inst} $pad_of {
    if {[$inst findITerm pad] ne "NULL"} {
        lappend pad_pins [sta::find_pin "[$inst getName]/pad"]
    }
}
place_io_terminals $pad_pins

# Save
write_db $build/2_pads.odb
write_def $build/2_pads.def
puts "pads: [llength $placed_pads] pads placed"
