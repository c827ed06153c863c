source flow/setup.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/capon_func.sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build/reports/grt
global_route -congestion_report_file $build/reports/grt/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

flow_hook grt
set stage grt
source flow/report.tcl
write_db $build/grt.odb
write_def $build/grt.def

