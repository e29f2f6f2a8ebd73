# Whitebeam synthesis

lassign $argv sources_file out_dir multipliers sdc
# The functional constraints of release 1.1, unless a grade names its own
if {$sdc eq ""} {
    set sdc constraints/whitebeam_func.sdc
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# Read the slow corner, cells first so that they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Estimate wires from the technology, not from the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep pads, fill and decap cells out of the logic
set_dont_use {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

# Read the sources listed in the design description
set read_options [list -top whitebeam -parameter MULTIPLIERS=$multipliers]
set sources {}
set list [open $sources_file]
foreach line [split [read $list] \n] {
    switch -glob -- $line {
        "+incdir+*" { lappend read_options -include [string range $line 8 end] }
        "+define+*" { lappend read_options -define [string range $line 8 end] }
        "" {}
        default { lappend sources $line }
    }
}
close $list
read_rtl {*}$read_options {*}$sources

# Keep every register of the source under its own name and polarity
# The sign-off checks of the netlist against the RTL pair registers by name, so
# constant and duplicate registers must stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constrain by the functional mode
read_sdc $sdc

# Drop core_clk at the echo write ports
# Synthesis times through the echo clock mux although case analysis holds it on
# adc_clk, and the BIST pins would then miss by 3 ns and relax both clocks.
set_false_path -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Keep the kit cells that the source places
# Scan taps read nothing until the chains are stitched, and clock gates, clock
# buffers and clock muxes must reach the layout as written.
set placed {}
foreach cell [get_cells *] {
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
        lappend placed $cell
    }
}
set_dont_touch $placed
puts "synthesis: [llength $placed] placed kit cells kept"

# Build
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
write_register_record $out_dir/registers.tsv

# Count cells as sign-off does, buffers and ties apart
set counts [dict create instances 0 pads 0 macros 0 cells 0 buffers 0 inverters 0 ties 0 registers 0]
set area [dict create cells 0.0 logic 0.0]
foreach cell [get_cells *] {
    dict incr counts instances
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master]} {
        dict incr counts pads
        continue
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set cell_area [get_property [get_lib_cells */$master] area]
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
        continue
    }
    if {[string match sg13g2_tie* $master]} {
        dict incr counts ties
        continue
    }
    if {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "name == CLK"]] && ![string match sg13g2_*gcp* $master]} {
        dict incr counts registers
    }
    dict set area logic [expr {[dict get $area logic] + $cell_area}]
}
set report [open $out_dir/cell_count.txt w]
puts $report "multipliers $multipliers"
dict for {name value} $counts {
    puts $report "$name $value"
}
puts $report "logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $report [format "cell_area_um2 %.1f" [dict get $area cells]]
puts $report [format "logic_area_um2 %.1f" [dict get $area logic]]
puts $report [format "worst_slack_ns %.3f" [worst_slack -max]]
close $report
puts "synthesis: counts in $out_dir/cell_count.txt"

# Write the netlist for layout and the reference for the equivalence check
write_netlist $out_dir/whitebeam.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
