# Empty-line marker ECO: spare connections

source flow/settings.tcl
source eco/shift/common.tcl
source [file join [file dirname [info script]] settings.tcl]
set build $::env(ECO3_DIR)
set reports $build/reports
file mkdir $reports
read_db $::env(ECO3_START)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# Move each listed pin to its net, creating the new nets
set gained [dict create]
set lost [dict create]
set created {}
foreach row [read_table $::env(ECO3_TABLE) {instance master pin net register}] {
    lassign $row inst_name master_name pin_name net_name register
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "table names $inst_name, which is not in the layout"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        error "$inst_name is a [[$inst getMaster] getName], the table says $master_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$master_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match $new_net_prefix* $net_name]} {
            error "table names net $net_name, which is not in the layout and not new"
        }
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
    }
    set net_name [$net getName]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "$inst_name/$pin_name is on $net_name already"
        }
        dict lappend lost [$old getName] $inst_name/$pin_name
    }
    # Spare cells and some nets are dont_touch, which guards them from repair
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held_nets {}
    foreach item [list $old $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend held_nets $item
        }
    }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $touch
    foreach item $held_nets {
        $item setDoNotTouch 1
    }
    if {$net_name ni $created} {
        dict lappend gained $net_name $inst_name/$pin_name
    }
}
if {[llength [$block getInsts]] != $cell_count} {
    error "the cell count changed from $cell_count to [llength [$block getInsts]]"
}

# List each changed net with the way it is routed: a new net and a net that
# lost a pin are routed whole, a net that only gained pins gets a branch
set file [open $reports/net_changes.tsv w]
puts $file "net\troute\tgained\tlost"
foreach name [lsort [concat $created [dict keys $gained] [dict keys $lost]]] {
    if {[info exists listed($name)]} {
        continue
    }
    set listed($name) 1
    set plus [expr {[dict exists $gained $name] ? [join [dict get $gained $name] ,] : "-"}]
    set minus [expr {[dict exists $lost $name] ? [join [dict get $lost $name] ,] : "-"}]
    if {$name in $created || [dict exists $lost $name]} {
        set route whole
    } else {
        set route branch
    }
    puts $file "$name\t$route\t$plus\t$minus"
}
close $file
puts "eco apply: [llength $created] new nets, [dict size $gained] nets gain pins, [dict size $lost] lose pins"

# Save
write_db $build/1_apply.odb
write_def $build/1_apply.def
write_verilog $build/1_apply.v
