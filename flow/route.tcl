source flow/setup.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/capon_func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the database holds the global routes of the grt stage
file mkdir $build/reports/route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/reports/route/drc.rpt -verbose 1

flow_hook route
write_db $build/route.odb
