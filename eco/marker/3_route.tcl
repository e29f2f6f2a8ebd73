# Empty-line marker ECO: route the changed nets

source flow/settings.tcl
source flow/route_settings.tcl
source [file join [file dirname [info script]] settings.tcl]
set build $::env(ECO3_DIR)
set reports $build/reports
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/2_branches_fixed.def
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer

# Route every net globally for guides, with the flow's layer adjustments;
# the detailed router then takes only the nets whose wiring is not fixed
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Route in detail, with every other net's wiring fixed
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $eco_route_iterations \
    -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -verbose 1

# Save
write_def $build/3_route.def
