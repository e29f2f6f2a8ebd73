# Finish

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/$::env(LAYOUT_ROUTED_STAGE).odb
set block [ord::get_db_block]

# Fill the rows, with no decap cells, which break rule M1.b beside wires
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check that the pad ring has no gap between its cells
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] in {PAD PAD_SPACER PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        lappend pads [$inst getBBox]
    }
}
set ring_cells [llength $pads]
set ring_area 0.0
foreach box $pads {
    set ring_area [expr {$ring_area + double([$box dx]) * [$box dy] / $um / $um}]
}
set ring_depth [expr {double($pad_depth)}]
set ring_inner [expr {double([$die dx]) / $um - 2 * ($seal_ring_space + $bond_pad_size)}]
set ring_full [expr {$ring_inner * $ring_inner - ($ring_inner - 2 * $ring_depth) ** 2}]
puts [format "finish: pad ring of %d cells covers %.1f%% of its band" $ring_cells [expr {100 * $ring_area / $ring_full}]]
if {abs($ring_area - $ring_full) > 1.0} {
    error [format "the pad ring leaves %.1f um2 open" [expr {$ring_full - $ring_area}]]
}

# Give each signal port one pin, on the top signal layer over its pad's
# pin. The pad ring leaves two on TopMetal2, one on the pad and one on the
# bond pad, and sign-off reads a port above the top signal layer as a wire
# there and no port of several pins.
set pin_layer [[ord::get_db_tech] findLayer $max_signal_layer]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} {
        error "port [$bterm getName] reaches no pad pin"
    }
    set box [$pad_pin getBBox]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr moved
}
puts "finish: $moved signal ports pinned on $max_signal_layer over their pads"

# Save before any extraction, which drops the router's patches
write_db $build/12_finish.odb
write_def $build/12_finish.def
if {$def_path_order} {
    exec python3 [file join [file dirname [info script]] .. scripts def_path_order.py] \
        $build/12_finish.def --out $build/final.def >@ stdout
} else {
    file copy -force $build/12_finish.def $build/final.def
}
write_verilog $build/final.v
puts "finish: final layout in $build/final.def, netlist in $build/final.v"
