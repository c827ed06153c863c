source flow/settings.tcl

# Release 1.3's low-power revision at 130 MHz: design_lp.json's RTL in the outline, SRAM places and
# pins of the 130 MHz base layout of record

# constraints
set func_sdc constraints/capon_lp_func.sdc
set shift_sdc constraints/capon_lp_shift.sdc

# floorplan
set die_width 5328.48
set input_width 415.68
set pin_record build/flow/final.def

# timing repair
# scan_en gets a buffer tree of its own, repaired with its case analysis lifted, to half the
# 1.2 ns limit, since extraction reads its long branches slower than the global-route estimate
set repair_scan_enable 1
set scan_enable_slew_margin 50

# ECO
set eco_lock_clock_tree 1
set eco_repair_scan_enable 1

# constraints of the layout alone: no hold check on a functional D input in shift mode, where
# scan_en deselects it and the sign-off timer leaves it out (constraints/capon_lp_shift_flow.sdc)
set shift_flow_sdc constraints/capon_lp_shift_flow.sdc

# area and power: cells off the critical paths are downsized at global route, down to the routed
# stage's setup margin (route_setup_margin) and to no more than the ECO's 0.75 ns of transition;
# the placed cell area of the first layout came within 0.02% of release 1.1's 3.10 mm2
set recover_power_pct 100
set recover_power_slew 0.75
