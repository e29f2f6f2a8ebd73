# Macro placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/2_pads.odb
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# Find the SRAMs by master and index
set echo_insts [dict create]
set table_insts [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $echo_sram && [regexp {u_echo_(\d+)} [$inst getName] -> index]} {
        dict set echo_insts $index $inst
    } elseif {$master_name eq $table_sram && [regexp {u_table_(\d+)} [$inst getName] -> index]} {
        dict set table_insts $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro [$inst getName] of $master_name has no place in the rows"
    }
}
if {[dict size $echo_insts] != 8 || [dict size $table_insts] != 4} {
    error "found [dict size $echo_insts] echo and [dict size $table_insts] table SRAMs, not 8 and 4"
}

# Read the core and macro sizes
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $um}]
set core_y0 [expr {double([$core yMin]) / $um}]
set core_x1 [expr {double([$core xMax]) / $um}]
set core_y1 [expr {double([$core yMax]) / $um}]
set echo_master [[ord::get_db] findMaster $echo_sram]
set table_master [[ord::get_db] findMaster $table_sram]
set echo_width [expr {double([$echo_master getWidth]) / $um}]
set echo_height [expr {double([$echo_master getHeight]) / $um}]
set table_width [expr {double([$table_master getWidth]) / $um}]
set table_height [expr {double([$table_master getHeight]) / $um}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $um}]
set site_width [expr {double([$site getWidth]) / $um}]

# Share the free height between the three bands
set band_total [expr {$north_band_share + $centre_band_share + $south_band_share}]
set free [expr {$core_y1 - $core_y0 - 4 * $echo_height - 2 * $back_to_back_space}]
set north_band [expr {$free * $north_band_share / $band_total}]
set south_band [expr {$free * $south_band_share / $band_total}]

# Put the outer edge of each row pair on a row boundary
set top_a [expr {$core_y0 + floor(($core_y1 - $north_band - $core_y0) / $row_height) * $row_height}]
set bottom_b [expr {$core_y0 + floor(($top_a - 2 * $echo_height - $back_to_back_space - $core_y0) / $row_height) * $row_height}]
set bottom_d [expr {$core_y0 + ceil($south_band / $row_height) * $row_height}]
set top_c [expr {$core_y0 + ceil(($bottom_d + 2 * $echo_height + $back_to_back_space - $core_y0) / $row_height) * $row_height}]
set pin_edge [dict create A $top_a B $bottom_b C $top_c D $bottom_d]
puts [format "macros: north band %.1f um, centre band %.1f um, south band %.1f um" \
    [expr {$core_y1 - $top_a}] [expr {$bottom_b - $top_c}] [expr {$bottom_d - $core_y0}]]

# Place the rows, pins toward their band
set row_x0 [expr {$core_x0 + ceil($west_channel / $site_width) * $site_width}]
set step [expr {ceil(($echo_width + $macro_space) / $site_width) * $site_width}]
foreach {row quad orientation} $macro_rows {
    set insts [list [dict get $echo_insts [expr {2 * $quad}]] [dict get $echo_insts [expr {2 * $quad + 1}]] \
        [dict get $table_insts $quad]]
    set x $row_x0
    foreach inst $insts {
        set height [expr {double([[$inst getMaster] getHeight]) / $um}]
        set edge [dict get $pin_edge $row]
        if {$orientation eq "MX"} {
            set y [expr {$edge - $height}]
        } else {
            set y $edge
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        puts [format "macros: row %s %s at (%.2f %.2f) %s" $row [$inst getName] $x $y $orientation]
        set x [expr {$x + $step}]
    }
    set row_x1 [expr {$x - $step + $table_width}]
}
set east_channel [expr {$core_x1 - $row_x1}]
puts [format "macros: west channel %.1f um, east channel %.1f um" [expr {$row_x0 - $core_x0}] $east_channel]
if {$east_channel < $east_channel_min - 0.001} {
    error [format "east channel of %.1f um is below %.1f um" $east_channel $east_channel_min]
}

# Keep rows clear of the macro edges
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width [expr {2 * $macro_halo_x}]

# Block the gaps inside each row pair, and keep the channels beside it for wires
foreach {upper lower} {A B C D} {
    set y0 [dict get $pin_edge $lower]
    set y1 [dict get $pin_edge $upper]
    create_blockage -region [list $row_x0 $y0 $row_x1 $y1]
    create_blockage -region [list $core_x0 $y0 [expr {$row_x0 - $macro_halo_x}] $y1] -soft
    create_blockage -region [list [expr {$row_x1 + $macro_halo_x}] $y0 $core_x1 $y1] -soft
    puts [format "macros: rows %s and %s blocked from %.2f to %.2f um" $upper $lower $y0 $y1]
}

# Save
write_db $build/3_macros.odb
write_def $build/3_macros.def
