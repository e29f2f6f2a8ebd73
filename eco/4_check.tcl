# Routed hold check

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(ECO_DIR)
set reports $build/reports
read_corner_libraries
read_db $build/12_finish.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# Time the finished ECO on its own extraction
time_scenes [extract_corners $build/12_finish]
write_hold_slacks $reports/hold_routed.tsv
foreach scene $scenes {
    puts [format "eco check: %s hold %.3f ns, setup %.3f ns" $scene \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}]]
}

# Stop where an endpoint falls below the bound, or where one that the ECO
# slowed keeps less than the bound and the margin of this extraction
set before [dict create]
set before_file $reports/hold_before.tsv
if {[info exists ::env(ECO_CHECK_BEFORE)]} {
    set before_file $::env(ECO_CHECK_BEFORE)
}
set file [open $before_file]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] scene endpoint slack
    dict set before $scene/$endpoint $slack
}
close $file
set target [expr {$hold_bound + $routed_hold_margin}]
set misses 0
set file [open $reports/hold_routed.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] scene endpoint slack
    set lowered [expr {[dict exists $before $scene/$endpoint] && $slack < [dict get $before $scene/$endpoint] - 0.001}]
    if {$slack < $hold_bound || ($lowered && $slack < $target)} {
        puts [format "eco check: %s %s keeps %.3f ns of hold" $scene $endpoint $slack]
        incr misses
    }
}
close $file
if {$misses > 0} {
    error "$misses endpoints keep too little hold"
}
puts [format "eco check: every endpoint keeps the hold bound, and every one that the ECO slowed keeps %.2f ns" $target]
