# Global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/5_scan_swap.odb
set block [ord::get_db_block]

# Place for the functional and memory test modes
read_placement_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Delay the ADC inputs behind their pads, with cells in series that the
# placer and repairs keep as they are
set delay_cells {}
foreach port [get_ports $adc_delay_ports] {
    set net [get_nets [[pad_core_net [get_full_name $port]] getName]]
    for {set i 0} {$i < $adc_delay_count} {incr i} {
        lappend delay_cells [insert_buffer -net $net -buffer_cell $adc_delay_cell \
            -buffer_name adc_delay -net_name adc_delayed]
    }
}
set_dont_touch $delay_cells
puts "global placement: [llength $delay_cells] $adc_delay_cell cells behind the ADC pads"

# Place, and legalize so that the scan chains are ordered on the cells' own
# rows rather than on places over the macros
global_placement -timing_driven -routability_driven -density $place_density
detailed_placement
global_connect
estimate_parasitics -placement
puts [format "global placement: worst setup slack %.3f ns, total %.3f ns in modes func and mbist" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Check the macros
set faults {}
set macros {}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "global placement: [llength $macros] macros checked"

# Check every supply pin
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
puts "global placement: $supply_pins supply pins checked"

# Stop on any fault
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 49] {
        puts "global placement: FAULT $fault"
    }
    error "[llength $faults] faults after global placement"
}

# Save
write_db $build/6_global_place.odb
write_def $build/6_global_place.def
puts "global placement: done, no faults"
