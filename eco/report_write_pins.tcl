# Hold cells on the echo SRAMs' write paths

source flow/settings.tcl
source flow/common.tcl
source flow/route_settings.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
foreach lib $fast_libs {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_spef -name fast $::env(REPORT_SPEF)
foreach mode {func mbist} {
    read_mode_sdc $mode -mode $mode
}
foreach mode {func mbist} {
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Whether a path passes a hold buffer or a delay cell
proc on_hold_cell {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[hold_cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
            return 1
        }
    }
    return 0
}

# Count the write pins whose worst hold path at the fast corner passes one:
# the functional ones in func, the self-test ones in mbist
set out [open $::env(REPORT_OUT) w]
puts $out "pins\tmode\ttimed\ton_hold_cells\tworst_hold_ns\tworst_pin"
foreach {pattern mode} {A_DIN* func A_ADDR* func A_WEN func A_MEN func A_BIST_* mbist} {
    set timed 0
    set on_cells 0
    set worst 1e9
    set worst_pin "-"
    foreach pin [get_pins u_echo_*.u_sram/$pattern] {
        set path [lindex [find_timing_paths -to $pin -path_delay min -scenes ${mode}_fast] 0]
        if {$path eq ""} {
            continue
        }
        incr timed
        incr on_cells [on_hold_cell $path]
        if {[get_property $path slack] < $worst} {
            set worst [get_property $path slack]
            set worst_pin [get_full_name $pin]
        }
    }
    puts $out [format "%s\t%s\t%d\t%d\t%.3f\t%s" $pattern $mode $timed $on_cells $worst $worst_pin]
}
close $out
puts "write pins: table in $::env(REPORT_OUT)"
