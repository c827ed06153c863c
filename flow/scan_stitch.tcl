# scan chains
# stitched by location after the first global placement: eight chains, balanced within one flop, the
# fabric flops heading chain 7 behind a lockup latch, no chain ending on a synchronizer's first stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_flop_map]

set fabric [dict create]
foreach cell [all_registers -clock hclk -edge_triggered] {
    dict set fabric [string map {\\ ""} [get_full_name $cell]] 1
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    set entry [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[dict exists $fabric [string map {\\ ""} [$inst getName]]]} { lappend fabric_flops $entry } else { lappend core_flops $entry }
}
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
puts "scan: [llength $core_flops] core and [llength $fabric_flops] fabric flops"

# serpentine order inside a chain: columns of scan_bin_width, up and down in turn
proc serpentine {flops width} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 1] / $width)}] $flop
    }
    set order {}
    set up 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -real -index 2 [dict get $columns $column]]
        if {!$up} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set up [expr {!$up}]
    }
    return [lmap flop $order { lindex $flop 0 }]
}

# chains by x, west to east; chain 7 is the eastern one, nearest the bridge
set core_flops [lsort -real -index 1 $core_flops]
set chains {}
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set length [expr {($total * ($k + 1)) / $scan_chains - ($total * $k) / $scan_chains}]
    if {$k == $scan_chains - 1} { set length [expr {$length - [llength $fabric_flops]}] }
    set slice [lrange $core_flops $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set order [serpentine $slice $scan_bin_width]
    if {$k == $scan_chains - 1} {
        # nor may the lockup latch follow a synchronizer's first stage
        set fabric_order [serpentine $fabric_flops $scan_bin_width]
        if {[string match {*.meta$*} [lindex $fabric_order end]]} {
            set fabric_order [lreplace $fabric_order end-1 end [lindex $fabric_order end] [lindex $fabric_order end-1]]
        }
        set order [concat $fabric_order $order]
    }
    if {[string match {*.meta$*} [lindex $order end]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
}

# lockup latch and its tie
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_7]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_high 0]] scan_lockup_7_tie]
set tie_net [odb::dbNet_create $block scan_lockup_7_reset_n]
[$tie findITerm [lindex $tie_high 1]] connect $tie_net
[$lockup findITerm RESET_B] connect $tie_net
set lockup_out [odb::dbNet_create $block scan_lockup_7_q]
[$lockup findITerm Q] connect $lockup_out

# stitch
for {set k 0} {$k < $scan_chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $port connect $previous
    }
    set position 0
    foreach name [lindex $chains $k] {
        set flop [$block findInst $name]
        set scan_in [$flop findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$flop findITerm Q] getNet]
        incr position
        if {$k == $scan_chains - 1 && $position == [llength $fabric_flops]} {
            [$lockup findITerm D] connect $previous
            [$lockup findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
            lassign [$flop getLocation] x y
            $lockup setLocation $x $y
            $lockup setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set previous $lockup_out
        }
    }
    set port [$block findBTerm "scan_out\[$k\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
    }

    # the constant that drove the scan output goes, with the buffers behind its tie, so that no
    # driver is left on a net of the port's name
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        set next NULL
        if {[string match sg13g2_buf* $master]} { set next [[$driver findITerm A] getNet] }
        if {![string match sg13g2_tie* $master] && $next eq "NULL"} break
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $next
    }

    $port connect $previous
    puts "scan: chain $k has [llength [lindex $chains $k]] flops"
}
