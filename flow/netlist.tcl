source flow/setup.tcl
write_verilog $::env(FLOW_OUTPUT)

# a copy for the equivalence proofs, without the scan outputs, which the RTL has only as constants
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

# unused spares
# a spare whose outputs reach only scan inputs, through buffers and inverters at most, is taken off the copy, since the proofs refuse a
# register that nothing reads. Its chain neighbours are joined past it, and tie cells left with no
# load go too. A spare that a change has put to use stays and is proved like any other cell.
proc only_scan {net driver} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach load [$net getITerms] {
        if {$load eq $driver || [[$load getMTerm] getName] eq "SCD"} continue
        set cell [$load getInst]
        if {![regexp {^sg13g2_(buf|dly|inv)} [[$cell getMaster] getName]]} { return 0 }
        set output [$cell findITerm [expr {[string match sg13g2_inv* [[$cell getMaster] getName]] ? "Y" : "X"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {![only_scan [$output getNet] $output]} { return 0 }
    }
    return 1
}
proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![only_scan [$iterm getNet] $iterm]} { return 1 }
    }
    return 0
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    if {[spare_in_use $inst]} continue
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL"} {
        set previous [$scan_in getNet]
        set next [[$inst findITerm Q] getNet]
        foreach load [$next getITerms] {
            if {[$load getInst] eq $inst} continue
            $load disconnect
            $load connect $previous
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $next
    } else {
        odb::dbInst_destroy $inst
    }
    incr removed
}
foreach inst [$block getInsts] {
    if {![string match spare_*_tie_* [$inst getName]]} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
puts "netlist: $removed unused spare cells left out of the equivalence copy"
write_verilog [file rootname $::env(FLOW_OUTPUT)]_without_scan.v
