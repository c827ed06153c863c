# the layout tool's own commands, behind the names that the flow scripts call
# another tool set supplies the same procedures from its own commands

# timing on extracted wires, with the extraction loaded into the timer at once
proc extract_for_timing {args} {
    extract_parasitics -for_timing {*}$args
}

# repair on extracted wires, each round routed and extracted again, and a round that loses undone
proc repair_on_routes {setup_margin hold_margin extraction drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction -route_args [list -output_drc $drc_report]
}

# the same for the ECO: transition to its margin, and setup repair with no logic rebuilt, no gate
# cloned, no cell moved and no net moved to another layer
proc repair_on_routes_frozen {setup_margin hold_margin slew_margin extraction drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
        -extract_args $extraction \
        -design_args [list -slew_margin $slew_margin] \
        -repair_args {-skip_remap -skip_gate_cloning -skip_cell_moves -skip_last_gasp} \
        -route_args [list -output_drc $drc_report]
}

# one routed round for transition and capacitance alone: no setup repair (its margin lies far
# below any slack), no hold repair, no net moved to another layer
proc repair_on_routes_limits {slew_margin extraction drc_report} {
    repair_routed_timing -rounds 1 -setup_margin -1000 -skip_hold -skip_layers \
        -extract_args $extraction \
        -design_args [list -slew_margin $slew_margin] \
        -repair_args {-skip_remap -skip_gate_cloning -skip_cell_moves -skip_last_gasp} \
        -route_args [list -output_drc $drc_report]
}

# open and faulty routed nets
proc wiring_faults {} {
    check_wiring
}

# repair's price of area against slack, where the settings give one; by default repair stops
# where 1% of the period costs more than about 3% of area
if {[info exists ::area_per_period]} {
    set_opt_config -area_per_period $::area_per_period
}
