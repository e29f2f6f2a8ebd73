# Layout procedures

# Scan twin of a flip-flop master, or an empty string
proc scan_twin {master} {
    if {![regsub {^(sg13g2_)df} [$master getName] {\1sdf} twin_name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            return ""
        }
    }
    if {[$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
        return ""
    }
    return $twin
}

# Net on an instance's output pin, made if the pin is open
proc output_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$inst getName]_$pin_name"]
        $iterm connect $net
    }
    return $net
}

# Core-side net of a top port, taken through its pad
proc pad_core_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "port $port_name not found"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isPad]} {
            continue
        }
        foreach pad_iterm [$inst getITerms] {
            set net [$pad_iterm getNet]
            if {[$pad_iterm getSigType] eq "SIGNAL" && $net ne "NULL" && $net ne [$bterm getNet]} {
                return $net
            }
        }
    }
    error "no pad drives the core side of port $port_name"
}

# Gaps before, between and after the pads of one side: a supply pad keeps
# the supply gap from each neighbour, other pads may abut
proc pad_gaps {names} {
    set supply_names [dict keys $::supply_pad_masters]
    set gaps {}
    for {set i 0} {$i <= [llength $names]} {incr i} {
        set before [lindex $names [expr {$i - 1}]]
        set after [lindex $names $i]
        if {$before in $supply_names || $after in $supply_names} {
            lappend gaps $::supply_pad_gap
        } else {
            lappend gaps 0
        }
    }
    return $gaps
}

# Time the functional and memory test modes together at the slow corner
proc read_placement_modes {} {
    foreach mode {func mbist} {
        read_mode_sdc $mode -mode $mode
        define_scene $mode -mode $mode -liberty $::slow_libs
    }
}

# Read one mode's constraints and stop on any warning they raise
proc read_mode_sdc {mode args} {
    set file $::env(LAYOUT_SDC_[string toupper $mode])
    puts "constraints: reading $file for mode $mode"
    tee -variable sdc_messages [list read_sdc {*}$args $file]
    set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $sdc_messages]
    foreach fault $faults {
        puts "constraints: $fault"
    }
    if {[llength $faults] > 0} {
        error "constraints of mode $mode raise warnings, so some of them match nothing or do nothing"
    }
}
