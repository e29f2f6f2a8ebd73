# Empty-line marker ECO: finished layout

source flow/settings.tcl
source eco/common.tcl
set build $::env(ECO3_DIR)
set reports $build/reports
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $build/4_splice.def
set block [ord::get_db_block]

# Check the antenna rule on the spliced wiring
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco finish: $antennas antenna nets"
if {$antennas > 0} {
    error "the spliced layout has $antennas antenna nets"
}

# Save
write_db $build/12_finish.odb
write_def $build/12_finish.def
file copy -force $build/12_finish.def $build/final.def
write_verilog $build/final.v
puts "eco finish: final layout in $build/final.def, netlist in $build/final.v"
