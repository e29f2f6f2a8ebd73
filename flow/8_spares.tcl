# Spare cells

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. eco shift settings.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/8_detail_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]

# Choose grid points that bring every standard cell within reach of a cluster
# The clusters and their cells are release 1.3's, so that a later metal
# change finds the same kinds of spare cell.
set logic {}
set cells_file [open $build/spare_cells.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    lappend logic [list $x $y]
    puts $cells_file "[expr {double($x) / $um}] [expr {double($y) / $um}]"
}
close $cells_file
puts [exec python3 [file join [file dirname [info script]] .. eco shift spare_sites.py] $build/spare_cells.txt \
    $build/spare_sites.txt --pitch $spare_pitch_um --reach $spare_reach_um]
set centres {}
set sites_file [open $build/spare_sites.txt]
foreach line [split [string trim [read $sites_file]] \n] {
    lassign $line x y
    lappend centres [list [expr {int($x * $um)}] [expr {int($y * $um)}]]
}
close $sites_file
set core [$block getCoreArea]

# Create each cluster's cells and tie their inputs low, six pins to a tie cell
set spares {}
set tie_master [$db findMaster $spare_tie_low]
set cluster 0
foreach centre $centres {
    lassign $centre x y
    set members {}
    foreach master_name $spare_masters {
        lappend members [odb::dbInst_create $block [$db findMaster $master_name] \
            ${spare_prefix}${cluster}_[regsub {^sg13g2_} $master_name {}]]
    }
    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first 6} {
        set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${cluster}_tie$tie_index]
        set net [odb::dbNet_create $block ${spare_prefix}${cluster}_tie${tie_index}_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + 5}]] {
            $iterm connect $net
        }
        lappend members $tie
        incr tie_index
    }
    foreach inst $members {
        $inst setLocation [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}] $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend spares [list $inst $cluster]
    }
    incr cluster
}
puts "spares: $cluster clusters of [llength $spare_masters] spare cells and their tie cells, [llength $spares] cells"

# Legalize the whole placement around the new cells
detailed_placement
check_placement -verbose
global_connect

# Measure the reach of the clusters from every standard cell
set cluster_points [dict create]
foreach item $spares {
    lassign $item inst cluster
    if {![dict exists $cluster_points $cluster]} {
        dict set cluster_points $cluster [$inst getLocation]
    }
}
set farthest 0.0
foreach cell $logic {
    lassign $cell x y
    set nearest 1e30
    dict for {cluster point} $cluster_points {
        set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
set farthest [expr {$farthest / $um}]
puts [format "spares: every standard cell lies within %.0f um of a cluster" $farthest]
if {$farthest > 1.2 * $spare_reach_um} {
    error [format "a standard cell lies %.0f um from the nearest cluster, more than 1.2 times %d um" \
        $farthest $spare_reach_um]
}

# Write the spare list, every cell unused
set list_file [open $build/spares.tsv w]
puts $list_file "instance\tmaster\tx_um\ty_um\tcluster\tuse"
foreach item $spares {
    lassign $item inst cluster
    lassign [$inst getLocation] x y
    puts $list_file [format "%s\t%s\t%.3f\t%.3f\t%d\tunused" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $um}] [expr {double($y) / $um}] $cluster]
}
close $list_file

# Save
write_db $build/8_spares.odb
write_def $build/8_spares.def
puts "spares: spare list in $build/spares.tsv"
