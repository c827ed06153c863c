source flow/setup.tcl
write_verilog $::env(FLOW_OUTPUT)
