# Delay cells on the SRAM input pins

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $::env(SRAM_PINS_DB)
set block [ord::get_db_block]

# The buffers, inverters and delay cells that drive a pin, back to the first
# other cell
proc driver_chain {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return $chain
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return $chain
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
            return $chain
        }
        lappend chain $master
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return $chain
        }
    }
}

# Count pins behind delay cells by SRAM kind and pin group
set groups {
    echo "read" {B_ADDR* B_MEN B_REN B_WEN}
    echo "write" {A_ADDR* A_DIN* A_MEN A_WEN}
    echo "self-test read" {B_BIST_ADDR* B_BIST_MEN B_BIST_REN}
    echo "self-test write" {A_BIST_ADDR* A_BIST_DIN* A_BIST_MEN A_BIST_WEN}
    table "read and write" {A_ADDR* A_DIN* A_MEN A_REN A_WEN}
    table "self-test" {A_BIST_ADDR* A_BIST_DIN* A_BIST_MEN A_BIST_REN A_BIST_WEN}
}
set out [open $::env(SRAM_PINS_OUT) w]
puts $out "sram\tpins\tcount\tbehind_delay_cells\tdelay_cells\tlongest_chain"
foreach {kind group patterns} $groups {
    set master [expr {$kind eq "echo" ? $echo_sram : $table_sram}]
    set count 0
    set behind 0
    set cells 0
    set longest 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set matched 1
                }
            }
            if {!$matched || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr count
            set delays [llength [lsearch -all -regexp [driver_chain $iterm] {^sg13g2_dly}]]
            if {$delays > 0} {
                incr behind
                incr cells $delays
                set longest [expr {max($longest, $delays)}]
            }
        }
    }
    puts $out "$kind\t$group\t$count\t$behind\t$cells\t$longest"
    puts [format "sram pins: %-5s %-16s %4d pins, %4d behind %4d delay cells, at most %d in a chain" $kind $group \
        $count $behind $cells $longest]
}
close $out
