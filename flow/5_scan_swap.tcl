# Scan flip-flop swap

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/4_pdn.odb
set block [ord::get_db_block]

# Find the scan enable behind its pad
set scan_enable [pad_core_net $scan_enable_port]
puts "scan swap: scan enable is net [$scan_enable getName]"

# Swap each flip-flop for its scan twin
set swapped 0
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        continue
    }

    # Rebuild the instance on the twin, since the extra pins rule out a plain master swap
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin_name net} $connections {
        [$inst findITerm $pin_name] connect $net
    }
    dict incr kinds "[$master getName] to [$twin getName]"
    incr swapped

    # Enable from the port, scan input from the flop's own output until stitching
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [output_net $inst Q]
}
dict for {kind count} $kinds {
    puts "scan swap: $count $kind"
}
if {$swapped == 0} {
    error "no flip-flop has a scan twin"
}

# Keep the nets out of the scan inputs, which drive nothing until stitching,
# and the constants on the scan outputs
set in_pattern "^[regsub {%d} $scan_in_pattern {[0-9]+}](\[./\]|$)"
set out_pattern "^[regsub {%d} $scan_out_pattern {[0-9]+}](\[./\]|$)"
set kept 0
foreach inst [$block getInsts] {
    if {[regexp $in_pattern [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [output_net $inst [[$iterm getMTerm] getName]] setDoNotTouch 1
                incr kept
            }
        }
    } elseif {[regexp $out_pattern [$inst getName]] && [$inst findITerm A1] ne "NULL"} {
        set net [[$inst findITerm A1] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
            incr kept
        }
    }
}
puts "scan swap: $kept scan input and output nets kept"

# Join the new cells' supply pins
global_connect

# Save
write_db $build/5_scan_swap.odb
write_def $build/5_scan_swap.def
puts "scan swap: $swapped flip-flops swapped"
