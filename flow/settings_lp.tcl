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
