source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# clock tree
# leaves of at most eight loads, since the kit's Liberty limits every fanout to 8
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement

# SRAM clocks
# the tree gives every SRAM a leaf buffer of its own but balances it only loosely. Each leaf is
# tried one level higher at a time, past plain buffers and up to its clock gate, and kept where
# its SRAM comes nearest to sram_lead before the registers' mean.
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}
proc sram_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input && name =~ *CLK && name !~ *BIST*"
}
# a leaf moved up can leave the buffer that fed it with no load, and such buffers go, up to the first
# one that still drives something
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
        set next [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr ::unloaded
        set net $next
    }
}
set unloaded 0
set target [expr {[mean_clock_arrival clk slow] - $sram_lead}]
set moved 0
foreach pin [sram_clock_pins] {
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {![string match sg13g2_buf* [[[$leaf getInst] getMaster] getName]]} continue
    set input [[$leaf getInst] findITerm A]
    set original [$input getNet]
    set best $original
    set best_gap [expr {abs([slow_arrival $pin] - $target)}]
    set net $best
    while {$best_gap > 0.05} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[llength [$net getITerms]] > 8} continue
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set gap [expr {abs([slow_arrival $pin] - $target)}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {[$input getNet] ne $best} {
        $input disconnect
        $input connect $best
    }
    if {$best ne $original} {
        incr moved
        remove_unloaded $original
    }
}
puts "sram clocks: $moved leaves moved up, $unloaded buffers left without a load removed"

# memories with clock gates of their own
# the gate's clock input is moved up the tree instead, until the memory leads its own read
# registers by sram_read_lead
proc read_register_clocks {wrapper} {
    set pins {}
    foreach cell [get_cells *.rd_data* -filter "ref_name =~ sg13g2_*df*"] {
        if {[string first $wrapper.rd_data [get_full_name $cell]] == 0} { lappend pins [get_pins -of_objects $cell -filter "name == CLK"] }
    }
    return $pins
}
proc distance {driver load} {
    if {$driver eq "NULL"} { return 1e9 }
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDefUnits])}
}
proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [slow_arrival $pin]}] }
    expr {$sum / [llength $pins]}
}
if {[info exists sram_read_lead]} {
    estimate_parasitics -placement
    foreach gate [get_cells -quiet {*.u_re_gate.u_cell *.u_im_gate.u_cell}] {
        set wrapper [string map {_gate.u_cell _mem} [get_full_name $gate]]
        set macro_clock [get_pins -of_objects [get_cells *.u_macro -filter "full_name == $wrapper.u_macro"] -filter "name == A_CLK"]
        set registers [read_register_clocks $wrapper]
        set target [expr {[mean_arrival $registers] - $sram_read_lead}]
        set input [[sta::sta_to_db_inst $gate] findITerm CLK]
        set original [$input getNet]
        set best $original
        set best_gap [expr {abs([slow_arrival $macro_clock] - $target)}]
        set net $best
        while {$best_gap > 0.05} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            if {[llength [$net getITerms]] > 8} continue
            # a trunk far away gives the gate a slow edge on a long wire, which the tree's repair leaves
            if {[distance [$net getFirstOutput] $input] > $sram_gate_reach} break
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set gap [expr {abs([slow_arrival $macro_clock] - $target)}]
            if {[worst_load_slew $net] > $sram_gate_slew} continue
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        if {[$input getNet] ne $best} {
            $input disconnect
            $input connect $best
        }
        if {$best ne $original} { remove_unloaded $original }
        estimate_parasitics -placement
        puts [format "%s: lead %.3f ns over its read registers" $wrapper [expr {[mean_arrival $registers] - [slow_arrival $macro_clock]}]]
    }
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set sram_report [open $build/reports/sram_clocks.txt w]
puts $sram_report [format "registers' mean %.3f ns" $mean]
foreach pin [sram_clock_pins] {
    puts $sram_report [format "%-60s %.3f ns, lead %.3f ns" [get_full_name $pin] [slow_arrival $pin] [expr {$mean - [slow_arrival $pin]}]]
}
if {[info exists sram_read_lead]} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
        set wrapper [string range [get_full_name $pin] 0 [string last .u_macro [get_full_name $pin]]-1]
        set registers [read_register_clocks $wrapper]
        puts $sram_report [format "%-60s lead %.3f ns over its read registers" $wrapper [expr {[mean_arrival $registers] - [slow_arrival $pin]}]]
    }
}
close $sram_report

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

flow_hook cts
set stage cts
source flow/report.tcl
report_clock_skew > $report/skew.txt
write_db $build/cts.odb
write_def $build/cts.def
