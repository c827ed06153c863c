source flow/settings.tcl

# constraints
set func_sdc constraints/capon143_func.sdc
set shift_sdc constraints/capon143_shift.sdc

# floorplan
# the outline, SRAM places and pins of the 130 MHz grade's base layout of record, so that the SoC
# takes the grade into the same floorplan
set die_width 5328.48
set input_width 415.68
set pin_record build/flow/final.def

# clock tree
# each covariance memory's own gate is moved up the tree until the memory leads its own read
# registers by this much on estimated wires; the read needs 0.55 ns derated at 7.0 ns, and the
# steering lands up to 0.3 ns short where the tree offers no trunk in between
set sram_read_lead 1.1
# the gate's clock input may join a trunk up to this far from its driver, as long as no load of that
# trunk gets an edge slower than sram_gate_slew on estimated wires, which extraction confirmed within
# a tenth; the covariance lanes' leaf buffers have their parents up to 2 mm away
set sram_gate_reach 2500.0
set sram_gate_slew 0.55

# timing repair
# a branch of scan_en 1.3 mm long reached 2.0 ns at sign-off, which repair under case analysis
# cannot see
set repair_scan_enable 1
# extraction read such a branch 0.15 ns slower than the global-route estimate, and the ECO revision
# holds every net to 0.75 ns, so scan_en is repaired to half the 1.2 ns limit
set scan_enable_slew_margin 50
# at 7.0 ns the routed repair stopped 0.1 ns short of its margin to save area, with a third of the
# core's cell area still free, and the sign-off command reads setup about 0.13 ns below the flow
set area_per_period 30

# ECO
# the repair's detailed placement moved one clock buffer of the grade's base by a site
set eco_lock_clock_tree 1
# the ECO's repair also runs under scan_en's case analysis, and the first ECO revision of the grade
# left 93 pins of the scan_en tree at up to 1.089 ns against the ECO's 0.75 ns, so its nets get a
# round of their own with scan_en free
set eco_repair_scan_enable 1
