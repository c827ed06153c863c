source flow/settings.tcl

# constraints
set func_sdc constraints/capon143_func.sdc

# floorplan
# the outline, SRAM places and pins of the 130 MHz grade's base layout of record, so that the SoC
# takes the grade into the same floorplan
set die_width 5328.48
set input_width 415.68
set pin_record build/flow/final.def

# clock tree
# each covariance memory's own gate is moved up the tree until the memory leads its own read
# registers by this much on estimated wires, which extraction shortens by about a sixth; the read
# needs 0.55 ns derated at 7.0 ns
set sram_read_lead 0.85
