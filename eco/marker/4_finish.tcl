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

# Check the antenna rule on the spliced wiring, and the design rules around
# the changed nets and the kept nets that gained a branch, as the router does,
# with fixed shapes paired too
set names {}
foreach list_file [list $reports/routed_nets.txt $reports/branch_parents.txt] {
    set file [open $list_file]
    lappend names {*}[split [string trim [read $file]] \n]
    close $file
}
set box {}
foreach name $names {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {$box eq ""} {
            set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
        }
    }
}
lassign $box x0 y0 x1 y1
set margin 20000
drt::check_drc -output_file $reports/eco_drc.rpt -fixed_pairs on -fixed_pairs_spacing on \
    -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
check_route $reports/eco_drc.rpt "eco finish"

# Save
write_db $build/12_finish.odb
write_def $build/12_finish.def
file copy -force $build/12_finish.def $build/final.def
write_verilog $build/final.v
puts "eco finish: final layout in $build/final.def, netlist in $build/final.v"
