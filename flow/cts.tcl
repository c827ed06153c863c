source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# clock tree
# leaves of at most eight loads, since the kit's Liberty limits every fanout to 8
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc constraints/capon_func.sdc

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

flow_hook cts
set stage cts
source flow/report.tcl
report_clock_skew > $report/skew.txt
write_db $build/cts.odb
write_def $build/cts.def
