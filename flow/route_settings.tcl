# Routing settings

# Timing
set corner_libs [dict create \
    slow $slow_libs \
    fast [list \
        $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $sram_dir/lib/${echo_sram}_fast_1p32V_m55C.lib \
        $sram_dir/lib/${table_sram}_fast_1p32V_m55C.lib]]
set timed_modes {func mbist shift}
set rc_rules $platform_dir/rcx_patterns.rules
set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
}

# Clock tree
set cts_cluster_size $max_fanout
set echo_clock_pins {B_CLK B_BIST_CLK}
set table_clock_pins {A_CLK A_BIST_CLK}
# The SRAM clock pins hang this much ahead of the registers at the slow
# corner, because the 6.6 ns read access leaves about 1 ns for the read
# capture. The clock check asks 0.3 ns at the fast corner, about 0.7 ns at
# the slow one, and the routed taps have landed up to 0.25 ns behind it.
set sram_clock_advance 1.0
# The advance counts from the mean of all core_clk registers, or from the
# mean of the registers that each SRAM's read data reaches when this is 1
set sram_advance_from_captures 0
# Rounds of correction of those SRAM taps, each on the wires the last one left
set sram_tap_rounds 1
set sram_tap_cell sg13g2_buf_16
# Each SRAM's tap buffer stands this share of the way from the tap net's
# driver to the SRAM's clock pins
set sram_tap_share 0.0
# During the self-test the echo SRAMs' write clock runs this much ahead of
# the registers, for the SRAM's long hold time at the fast corner.
set echo_write_advance 0.6
# Taps of inverted, gated and write clock branches, the delay of one tap
# buffer with its wire, and how far a tap may miss before it moves
set clock_tap_cell sg13g2_buf_8
set tap_delay 0.15
set tap_tolerance 0.06
# A clock gate moves when its registers' mean lies this far from their
# clock's mean once the other taps are in place, two thirds of the tree's
# skew bound, which leaves room for the change to extracted wires. An SRAM
# tap on a leaf of two sg13g2_buf_1 slowed a gate behind it by 0.2 ns.
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set gate_branch_tolerance 0.1
# With this set to 1 the clock gates aim at the registers' mean as it stands
# once the other taps are in place, not as the tree builder left it. The
# SRAM taps load the upper tree and can delay every register by 0.3 ns.
set gate_target_after_taps 0
set setup_margin 0.0
set hold_margin 0.1
# Hold into the SRAM input pins is repaired on the clock tree's estimated
# wires, or only once the design is routed and extracted when this is 1
set sram_hold_after_route 0

# Global routing
set layer_adjustments {
    Metal2 0.3
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}
# Outside the SRAM rows, where cells need Metal2 for pin access, global
# routing takes half again of the Metal2 tracks that the layer adjustment
# leaves, which gives those areas 0.65 in all. The gaps between the SRAMs
# hold no cells and keep 0.3.
set pin_access_layer Metal2
set pin_access_adjustment 0.5
# The gaps keep their tracks this far beyond the rows, so that the gcells
# at their mouths, 7.2 um tall, are not cut as cell areas.
set pin_access_gap_margin 10.0
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_start_slack -0.1

# Detailed routing
set route_iterations 64

# Routed repair
set case_ports {test_mode test_scan_en test_bist_en}
set electrical_margin 15

# Routed ECO, where a grade runs it, on the extraction of the repaired routes
set eco_electrical_margin 20
set eco_setup_margin 0.1
set eco_hold_margin 0.1

# Finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# With this set to 1 the final DEF lists each net's routed paths so that every
# path starts on a point of an earlier one. A reader that joins paths only at
# their start points can otherwise cut a branch off a net.
set def_path_order 0

# Read each mode's constraints, the first time with the fast libraries and
# a scene at the slow corner named MODE_slow. Behind a built tree the clocks are propagated.
proc read_route_modes {} {
    if {[llength $::route_scenes] == 0} {
        foreach lib [dict get $::corner_libs fast] {
            read_liberty $lib
        }
    }
    foreach mode $::timed_modes {
        read_mode_sdc $mode -mode $mode
    }
    foreach mode $::timed_modes {
        if {[lsearch -exact $::route_scenes ${mode}_slow] < 0} {
            define_scene ${mode}_slow -mode $mode -liberty [dict get $::corner_libs slow]
            lappend ::route_scenes ${mode}_slow
        }
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}
set route_scenes {}

# Add a scene at the fast corner to each mode, once every constraint is
# read, since a mode with two scenes warns at each later constraint
proc add_fast_scenes {} {
    foreach mode $::timed_modes {
        define_scene ${mode}_fast -mode $mode -liberty [dict get $::corner_libs fast]
        lappend ::route_scenes ${mode}_fast
    }
    set_mode func
}

# Print the worst setup and hold slack of each scene on one line each
proc report_scene_slacks {stage} {
    foreach scene_name $::route_scenes {
        set scene [sta::find_scene $scene_name]
        puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $scene_name \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
}

# Names of the nets to time on extracted wires. The port nets join a pad to
# its bond pad by abutment alone, so they carry no wire, and an extraction
# of them is made up.
proc extracted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getBTerms]] > 0 && [$net getWire] eq "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            continue
        }
        lappend names [$net getName]
    }
    return $names
}

# Settings of a grade that runs this flow, read last
if {[info exists ::env(LAYOUT_GRADE_SETTINGS)] && $::env(LAYOUT_GRADE_SETTINGS) ne ""} {
    source $::env(LAYOUT_GRADE_SETTINGS)
}

# Leave the SRAM input pins out of hold repair in every mode, when their hold
# waits for the routed taps
proc defer_sram_hold {} {
    if {!$::sram_hold_after_route} {
        return
    }
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]
    foreach mode $::timed_modes {
        set_mode $mode
        set_false_path -hold -to $pins
    }
    set_mode func
    puts "hold repair: [llength $pins] SRAM input pins wait for the routed taps"
}
