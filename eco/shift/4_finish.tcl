# Output shift ECO finish

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
set build $::env(ECO2_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/3_route.odb
set block [ord::get_db_block]

# Fill the free sites, with every placed cell locked
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
filler_placement -prefix ECO2_FILLER_ $filler_cells
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Save before any extraction, which drops the router's patches
write_db $build/12_finish.odb
write_def $build/12_finish.def
file copy -force $build/12_finish.def $build/final.def
write_verilog $build/final.v
puts "eco finish: final layout in $build/final.def, netlist in $build/final.v"
