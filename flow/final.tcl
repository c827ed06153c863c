source flow/setup.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# fill cells only, since decap cells break rule M1.b
filler_placement $fill_masters
global_connect
check_placement -verbose

flow_hook final
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
