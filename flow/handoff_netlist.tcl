# Hand-off netlist

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
read_db $::env(HANDOFF_DB)

# Count the cells that carry no logic
set physical_cells [list {*}$filler_cells {*}$pad_fillers $corner_master $bond_pad_master]
set left_out 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical_cells} {
        incr left_out
    } else {
        incr kept
    }
}

# Write the netlist without them and without power pins
write_verilog -remove_cells $physical_cells $::env(HANDOFF_OUT)
puts "handoff: netlist of $kept cells in $::env(HANDOFF_OUT), $left_out fill, corner and bond pad cells left out"
