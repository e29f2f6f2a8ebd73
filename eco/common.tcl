# ECO procedures

# Whether a name matches one of the glob patterns
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Whether an instance is a hold cell: a buffer that hold repair inserted,
# or any delay cell
proc hold_cell {inst} {
    set master_name [[$inst getMaster] getName]
    return [expr {$master_name in $::delay_cell_masters
        || ([matches_any [$inst getName] $::hold_cell_patterns] && [string match sg13g2_buf_* $master_name])}]
}

# Read the libraries of every sign-off corner
proc read_corner_libraries {} {
    foreach corner $::eco_corners {
        foreach lib [dict get $::eco_libs $corner] {
            read_liberty $lib
        }
    }
}

# Read each mode's constraints and time every mode at every corner, each
# corner on its own parasitics file, in the order of eco_corners
proc time_scenes {spef_files} {
    foreach mode $::timed_modes {
        read_mode_sdc $mode -mode $mode
    }
    foreach corner $::eco_corners spef $spef_files {
        read_spef -name $corner $spef
    }
    set ::scenes {}
    foreach mode $::timed_modes {
        foreach corner $::eco_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::eco_libs $corner] -spef $corner
            lappend ::scenes ${mode}_$corner
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Write the worst hold slack of every endpoint in every scene
proc write_hold_slacks {file_name} {
    set out [open $file_name w]
    puts $out "scene\tendpoint\tslack_ns"
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            puts $out [format "%s\t%s\t%.4f" $scene [get_full_name [get_property $path endpoint]] \
                [get_property $path slack]]
        }
    }
    close $out
}

# Resistance of each cut layer in ohms, as the technology LEF gives it
proc lef_cut_resistances {lef} {
    set resistances [dict create]
    set file [open $lef]
    set layer ""
    set cut 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $file
    if {[dict size $resistances] == 0} {
        error "no cut resistance in $lef"
    }
    return $resistances
}

# Extract the routed wires as the sign-off does: the kit's rules with the
# cut resistances of the technology LEF, which the platform's RC settings
# lower tenfold, and one nominal file that each corner reads with its
# capacitance scaled by the corner's RC factor. Returns the corners' files.
proc extract_corners {prefix} {
    set tech [ord::get_db_tech]
    set kept [dict create]
    dict for {layer ohms} [lef_cut_resistances $::tech_lef] {
        set cut [$tech findLayer $layer]
        dict set kept $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rc_rules {*}$::env(EXTRACT_OPTIONS)
    write_spef -nets [extracted_nets] $prefix.spef
    dict for {layer ohms} $kept {
        [$tech findLayer $layer] setResistance $ohms
    }
    set file [open $prefix.spef]
    set nominal [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
        error "$prefix.spef does not give capacitance in pF"
    }
    set files {}
    foreach corner $::eco_corners {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $::rc_factors $corner] PF"]
        set file [open ${prefix}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        lappend files ${prefix}_$corner.spef
    }
    return $files
}

# Stop on any violation that detailed routing leaves, or any net over the
# antenna ratio. The router writes its report, empty when clean, on every run,
# so a missing report means the check did not run and stops the stage.
proc check_route {drc_report stage} {
    if {![file exists $drc_report]} {
        error "$stage: no design rule report $drc_report"
    }
    set antennas [check_antennas -report_file [file rootname $drc_report]_antenna.rpt]
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "$stage: $violations violations in $drc_report, $antennas antenna nets"
    if {$violations > 0 || $antennas > 0} {
        error "$stage leaves $violations routing violations and $antennas antenna nets"
    }
}
