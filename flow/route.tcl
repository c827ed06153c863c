source flow/setup.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# antennas
# diodes go in on the global routes, which the database holds from the grt stage
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# detailed routing
file mkdir $build/reports/route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/reports/route/drc.rpt -verbose 1

# repair on extracted wires
# the estimates before routing give the clock wires more delay than extraction finds, so an SRAM
# leads the registers of its own lane by less once routed, and its inputs need hold padding here
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_on_routes $route_setup_margin $hold_margin $extraction $build/reports/route/drc.rpt

# hold on extracted wires
# the repair above weighs each round as a whole and can take back all of its hold padding when a
# few of its cells pass a limit, which left SRAM inputs at 0.011 ns on one layout, so hold is
# padded once more here and the changed nets routed again
extract_for_timing {*}$extraction
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $build/reports/route/drc.rpt -verbose 1

flow_hook route
write_db $build/route.odb
write_def $build/route.def

# unrouted nets and wiring faults
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set faults [wiring_faults]
set figures [open $build/reports/route/route.txt w]
puts $figures "unrouted $unrouted"
puts $figures "wiring_faults $faults"
close $figures

# timing on extracted wires, after the database is written, since extraction drops the router's patches
extract_for_timing {*}$extraction
set stage route
source flow/report.tcl
