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

# Look for endpoints without a timing check
tee -variable unconstrained [list check_setup -unconstrained_endpoints -verbose]
if {[string trim $unconstrained] ne ""} {
    foreach line [lrange [split [string trim $unconstrained] "\n"] 0 20] {
        puts "mode check: [string trim $line]"
    }
    error "mode $mode has unconstrained endpoints"
}
puts "mode check: $mode has no unconstrained endpoint"
