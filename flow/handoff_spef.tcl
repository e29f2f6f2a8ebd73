# Hand-off parasitics

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)

# Extract the routed wires with the flow's rules. These hold one nominal
# model, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $rc_rules {*}$::env(EXTRACT_OPTIONS)
write_spef $::env(HANDOFF_OUT)
puts "handoff: parasitics for $corner from [file tail $rc_rules] in $::env(HANDOFF_OUT)"
