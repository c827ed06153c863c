source flow/setup.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build/reports/grt
global_route -congestion_report_file $build/reports/grt/congestion.rpt -allow_congestion -verbose

# repair on global routes
# both modes and both corners are timed here, port paths included, and hold is padded to the
# margin because the SRAM inputs need it at sign-off
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
# scan_en is held by case analysis in both modes, which hides its slew from repair, so where the
# settings ask its nets are repaired once more with it free
if {[info exists repair_scan_enable] && $repair_scan_enable} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    estimate_parasitics -global_routing
    repair_design -slew_margin $scan_enable_slew_margin
    read_constraints
    estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/grt/congestion_repaired.rpt
estimate_parasitics -global_routing

flow_hook grt
set stage grt
source flow/report.tcl
write_db $build/grt.odb
write_def $build/grt.def

