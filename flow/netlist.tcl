source flow/setup.tcl
write_verilog $::env(FLOW_OUTPUT)

# a copy without the scan outputs, which the RTL has only as constants, for the equivalence check
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog [file rootname $::env(FLOW_OUTPUT)]_without_scan.v
