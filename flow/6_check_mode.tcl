# Mode constraint check

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
set mode $::env(LAYOUT_MODE)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/6_global_place.odb

# Read the constraints, which must match every object they name
read_mode_sdc $mode

# True of a pin that this mode holds still: it is constant, or each of its
# timing checks waits on a clock pin that a constant stops
proc held {pin} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
    }
    set checks 0
    set stopped 0
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "setup"} {
                incr checks
                incr stopped [$edge is_disabled_constant]
            }
        }
        $edges finish
    }
    return [expr {$checks > 0 && $stopped == $checks}]
}

# Pins listed under a warning of check_setup
proc listed_pins {options} {
    tee -quiet -variable report [list check_setup {*}$options -verbose]
    set names {}
    foreach line [lrange [split [string trim $report] "\n"] 1 end] {
        lappend names [string trim $line]
    }
    return $names
}

# Find endpoints without a timing check. Forwarded clocks, pins that the
# mode holds still and pins that no timed path reaches are idle in this mode.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set faults {}
set idle 0
foreach name [listed_pins -unconstrained_endpoints] {
    set pin [sta::find_pin $name]
    if {$name in $clock_sources || [held $pin]
            || [llength [find_timing_paths -unconstrained -to $pin -path_delay max]] == 0} {
        incr idle
    } else {
        lappend faults "unconstrained endpoint $name"
    }
}

# Find register clock pins that no clock reaches and no constant holds
foreach name [listed_pins -no_clock] {
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] ni {0 1}} {
        lappend faults "unclocked register pin $name"
    }
}

# Stop on any fault
foreach fault [lrange $faults 0 29] {
    puts "mode check: $fault"
}
if {[llength $faults] > 0} {
    error "mode $mode has [llength $faults] unconstrained endpoints or unclocked registers"
}
puts "mode check: $mode has no unconstrained endpoint, $idle idle in this mode"
