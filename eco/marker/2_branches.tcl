# Empty-line marker ECO: scratch copy for the router

source flow/settings.tcl
source eco/shift/common.tcl
source [file join [file dirname [info script]] settings.tcl]
set build $::env(ECO3_DIR)
set reports $build/reports
read_db $build/1_apply.odb
set block [ord::get_db_block]

# Centre of a pin, in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find an instance pin from its inst/pin name
proc find_iterm {block name} {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for pin $name"
    }
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Give each new pin of a kept net a scratch net to the nearest pin that the
# released wiring reaches, so that the router adds a branch and never
# touches the released wires
set routed {}
set branches {}
set count 0
foreach row [read_table $reports/net_changes.tsv {net route gained lost}] {
    lassign $row net_name route gained lost
    set net [$block findNet $net_name]
    if {$route eq "whole"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend routed [$net getName]
        continue
    }
    set new_pins {}
    foreach name [split $gained ,] {
        lappend new_pins [find_iterm $block $name]
    }
    foreach iterm $new_pins {
        lassign [pin_centre $iterm] x y
        set anchor ""
        set best 0
        foreach other [$net getITerms] {
            if {$other in $new_pins} {
                continue
            }
            lassign [pin_centre $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$anchor eq "" || $distance < $best} {
                set anchor $other
                set best $distance
            }
        }
        set branch [odb::dbNet_create $block $branch_net_prefix$count]
        incr count
        foreach item [list $iterm $anchor] {
            set inst [$item getInst]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $item disconnect
            $item connect $branch
            $inst setDoNotTouch $touch
        }
        lappend routed [$branch getName]
        lappend branches [list [$branch getName] [$net getName] \
            "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]" [expr {$best / 1000.0}]]
    }
}

# List the nets for the router and the branches for the splice
set file [open $reports/routed_nets.txt w]
puts $file [join $routed \n]
close $file
set file [open $reports/branch_parents.txt w]
puts $file [join [lsort -unique [lmap item $branches {lindex $item 1}]] \n]
close $file
set file [open $reports/branches.tsv w]
puts $file "branch\tnet\tanchor\tdistance_um"
foreach item $branches {
    puts $file [join $item \t]
}
close $file
puts "eco branches: [llength $branches] branches, [llength $routed] nets to route"

# Save the scratch copy for the router
write_def $build/2_branches.def
