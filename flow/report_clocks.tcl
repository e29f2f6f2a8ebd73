# Routed clock arrivals

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set build $::env(LAYOUT_DIR)
set corner $::env(ROUTE_CORNER)
set reports $build/reports
file mkdir $reports

# Load one corner and the functional mode alone, since a pin's arrival is
# the worst over every scene in the session
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $build/12_finish.odb
read_mode_sdc func -mode func
define_scene func_$corner -mode func -liberty [dict get $corner_libs $corner]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules {*}$::env(EXTRACT_OPTIONS)
write_spef -nets [extracted_nets] $build/clocks_$corner.spef
read_spef $build/clocks_$corner.spef

# List the latency of every register and macro clock pin. Every flip-flop
# and SRAM of the kit takes the rising edge at its pin, so a register of a
# falling clock edge counts from that edge, half a period later.
set table [open $reports/clock_arrivals_$corner.tsv w]
puts $table "clock\tedge\tpin\tkind\tlate_ns\tearly_ns"
set pins 0
foreach clock [all_clocks] {
    set half [expr {[get_property $clock period] / 2.0}]
    foreach edge {rise fall} {
        set edge_time [expr {$edge eq "rise" ? 0.0 : $half}]
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            # Skip an SRAM's clock pin of another port, which comes with the cell
            if {[get_name $clock] ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" [get_name $clock] $edge [get_full_name $pin] $kind \
                [expr {[get_property $pin arrival_max_rise] - $edge_time}] \
                [expr {[get_property $pin arrival_min_rise] - $edge_time}]]
            incr pins
        }
    }
}
close $table
puts "clock report: $pins clock pins at the $corner corner in $reports/clock_arrivals_$corner.tsv"
