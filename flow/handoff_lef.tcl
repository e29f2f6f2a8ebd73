# Hand-off abstract

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(HANDOFF_DB)

# Block every layer in use over the die, so that only the pins stay open
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
set die [[ord::get_db_block] getDieArea]
set um [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "handoff: abstract of %.0f x %.0f um with %d pins in %s" \
    [expr {double([$die dx]) / $um}] [expr {double([$die dy]) / $um}] \
    [llength [[ord::get_db_block] getBTerms]] $::env(HANDOFF_OUT)]
