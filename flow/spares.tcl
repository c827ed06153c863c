# spare cells
# clusters on a grid over the standard-cell area, finer over the control units, placed after the first
# global placement. Gate inputs are tied low through the cluster's own tie cells, outputs stay open and
# the gates are do-not-touch. The flop is left free, because a do-not-touch flop stops the tree builder,
# and it is clocked and reset like the core registers, so the chains take it by location.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# grid points
proc grid_points {x0 y0 x1 y1 pitch} {
    set columns [expr {max(1, int(floor(($x1 - $x0) / $pitch)))}]
    set rows [expr {max(1, int(floor(($y1 - $y0) / $pitch)))}]
    set left [expr {$x0 + (($x1 - $x0) - ($columns - 1) * $pitch) / 2.0}]
    set bottom [expr {$y0 + (($y1 - $y0) - ($rows - 1) * $pitch) / 2.0}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$left + $column * $pitch}] [expr {$bottom + $row * $pitch}]]
        }
    }
    return $points
}

# control units
# their box is taken from the first placement, between the 5th and 95th percentile of their
# registers in each direction
set control_x {}
set control_y {}
foreach inst [$block getInsts] {
    if {![regexp "^($spare_control_units)\\." [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend control_x [expr {$x / double($dbu)}]
    lappend control_y [expr {$y / double($dbu)}]
}
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set control_box [list [percentile $control_x 0.05] [percentile $control_y 0.05] \
    [percentile $control_x 0.95] [percentile $control_y 0.95]]
lassign $control_box control_x0 control_y0 control_x1 control_y1
puts [format "spares: control units in %.1f %.1f %.1f %.1f" {*}$control_box]

# keep-outs
# SRAMs with their halos, and a margin of one cluster around them and inside the core edge
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo - $spare_clearance}] \
        [expr {[$box yMin] / double($dbu) - $macro_halo - $spare_clearance}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo + $spare_clearance}] \
        [expr {[$box yMax] / double($dbu) + $macro_halo + $spare_clearance}]]
}
proc usable {x y} {
    if {$x < $::core_x0 + $::spare_clearance || $x > $::core_x1 - $::spare_clearance} { return 0 }
    if {$y < $::core_y0 + $::spare_clearance || $y > $::core_y1 - $::spare_clearance} { return 0 }
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}
proc inside_control {x y} {
    expr {$x >= $::control_x0 && $x <= $::control_x1 && $y >= $::control_y0 && $y <= $::control_y1}
}

set sites {}
foreach point [grid_points $core_x0 $core_y0 $core_x1 $core_y1 $spare_pitch] {
    lassign $point x y
    if {[inside_control $x $y] || ![usable $x $y]} continue
    lappend sites [list {*}$point core]
}
foreach point [grid_points $control_x0 $control_y0 $control_x1 $control_y1 $spare_control_pitch] {
    lassign $point x y
    if {![usable $x $y]} continue
    lappend sites [list {*}$point control]
}

# nets the flops share with the core registers
# the clock of the csr registers (the ungated core clock), and the root of their reset tree
set model_flop [$block findInst $spare_model_flop]
set clock_net [[$model_flop findITerm CLK] getNet]
set reset_net [[$model_flop findITerm RESET_B] getNet]
while {1} {
    set driver [$reset_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    set reset_net [[[$driver getInst] findITerm A] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]
puts "spares: flops on [$clock_net getName], reset from [$reset_net getName]"

# one cluster
# two rows: the flop, the buffer and a tie cell, then the gates and two tie cells. Each tie cell
# drives at most eight pins, since the kit's Liberty limits every fanout to 8.
proc add_cell {cluster role master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] spare_${cluster}_$role]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    return $inst
}
proc tie_inputs {inst tie_net} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
        $iterm connect $tie_net
    }
}
set site_width 0.48
set row_height 3.78
file mkdir $build/reports
set spare_report [open $build/reports/spares.txt w]
set count 0
foreach site $sites {
    lassign $site x y kind
    set cluster [format %03d $count]
    set x [expr {$site_width * round(($x - 12.0) / $site_width)}]
    set y [expr {$core_y0 + $row_height * round(($y - $core_y0) / $row_height)}]

    set ties {}
    set cells {}
    set column $x
    foreach {role master} {flop sg13g2_sdfrbp_1 buf sg13g2_buf_4 tie_0 sg13g2_tielo} {
        dict set cells $role [add_cell $cluster $role $master $column $y]
        set column [expr {$column + [[[dict get $cells $role] getMaster] getWidth] / double($dbu)}]
    }
    set column $x
    set upper [expr {$y + $row_height}]
    foreach {role master} {inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 tie_1 sg13g2_tielo nand_0 sg13g2_nand2_1 \
            nand_1 sg13g2_nand2_1 nor_0 sg13g2_nor2_1 tie_2 sg13g2_tielo nor_1 sg13g2_nor2_1 \
            a22oi sg13g2_a22oi_1 a21oi sg13g2_a21oi_1 mux sg13g2_mux2_1} {
        dict set cells $role [add_cell $cluster $role $master $column $upper]
        set column [expr {$column + [[[dict get $cells $role] getMaster] getWidth] / double($dbu)}]
    }

    # ties
    foreach tie {tie_0 tie_1 tie_2} {
        set net [odb::dbNet_create $block spare_${cluster}_${tie}_lo]
        [[dict get $cells $tie] findITerm L_LO] connect $net
        dict set ties $tie $net
    }
    set flop [dict get $cells flop]
    [$flop findITerm D] connect [dict get $ties tie_0]
    tie_inputs [dict get $cells buf] [dict get $ties tie_0]
    tie_inputs [dict get $cells mux] [dict get $ties tie_0]
    tie_inputs [dict get $cells a21oi] [dict get $ties tie_0]
    foreach role {inv_0 inv_1 nand_0 nand_1 nor_0} { tie_inputs [dict get $cells $role] [dict get $ties tie_1] }
    foreach role {nor_1 a22oi} { tie_inputs [dict get $cells $role] [dict get $ties tie_2] }

    # flop
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect $scan_enable
    set q [odb::dbNet_create $block spare_${cluster}_q]
    [$flop findITerm Q] connect $q

    dict for {role inst} $cells {
        if {$role ne "flop"} { $inst setDoNotTouch 1 }
    }
    dict for {tie net} $ties { $net setDoNotTouch 1 }
    puts $spare_report [format "%s %s %.2f %.2f" spare_$cluster $kind $x $y]
    incr count
}
close $spare_report
puts "spares: $count clusters"
