source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ties
# every tied pin gets a tie cell of its own before the first placement, whose repairs would
# otherwise grow trees of inverters on the constant nets, where no timing step sees their slew
set_opt_config -keep_tie_cells 1
repair_tie_fanout

# first placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# guides
# the placer keeps every other cell out of a region, repair and scan cells included, so the regions
# steer only the first placement and are removed before anything is added
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# spares go in before the chains are stitched, which take their flops by location
source flow/spares.tcl

# the constraints are read again, since they name the lockup latch that stitching adds
source flow/scan_stitch.tcl
read_constraints

# SRAM clocks
# the tree takes every SRAM clock pin about 0.7 ns early; until the tree exists that is modelled as a
# negative latency on those pins
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_latency -0.7 $sram_clocks

# repair and legalize
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# the spares stood fixed on their grid through the placement above, and are legalized with the rest
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# the legalizer takes a partial blockage for a full one, so the sparse areas go once the
# placer has spread the cells
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# ports
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

flow_hook place
set stage place
source flow/report.tcl
write_db $build/place.odb
write_def $build/place.def
