# figures of one stage's database for the closure table of a build
# setup WNS and TNS at the slow corner and the worse hold of both corners (func mode), the pin with
# the least transition slack, cell area without the SRAMs and hold cells, and power with the
# timer's default activity at the slow corner, which is a vectorless estimate for comparing stages
# and not the sign-off command's workload power
# environment: FLOW_INPUT (the stage's database), FIGURE_STAGE (place, cts, grt, route or eco),
# FIGURE_OUT (a file that gets one tab-separated row), and the flow's FLOW_BUILD and FLOW_SETTINGS
source flow/setup.tcl
set stage $::env(FIGURE_STAGE)

if {$stage ni {place cts grt route final eco}} {
    error "stage_figures: unknown stage '$stage'"
}
if {$stage eq "place"} {
    # as the placement stage models the tree's early SRAM clocks (flow/place.tcl)
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
    set_clock_latency -0.7 $sram_clocks
} else {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_constraints
}
if {$stage eq "eco"} {
    foreach mode {func shift} {
        set_mode $mode
        read_sdc -mode $mode eco/capon_eco.sdc
    }
    set_mode func
}

# parasitics as the flow's own stage report has them: placement estimates up to the tree, the
# global routes kept in the database after global route, extraction once routed; each stage's saved
# database is timed afresh, so a figure can differ by some tens of ps from the stage's own report,
# which timed the database before its last legalization
switch $stage {
    place - cts {
        estimate_parasitics -placement
    }
    grt {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -global_routing
    }
    default {
        extract_for_timing -ext_model_file $platform/rcx_patterns.rules
    }
}

# slacks as the flow's stage report prints them, over every scene
set scratch $::env(FIGURE_OUT).part
report_worst_slack -max -digits 3 > $scratch
report_worst_slack -min -digits 3 >> $scratch
report_tns -digits 3 >> $scratch
set slack_report [exec cat $scratch]
foreach {name pattern} {setup_wns {worst slack max (\S+)} hold_wns {worst slack min (\S+)} setup_tns {tns max (\S+)}} {
    if {![regexp $pattern $slack_report -> $name]} {
        error "stage_figures: no '$pattern' in the slack report:\n$slack_report"
    }
}

# transition: the pin with the least slack against its limit at the slow corner, from the timer's
# check report (pin, limit, slew, slack)
report_check_types -max_slew -scenes slow -max_count 1 -digits 4 > $scratch
set slew_report [exec cat $scratch]
set worst_pin ""
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
        set worst_pin $pin
        set worst_limit $limit
        set worst_slew $slew
        break
    }
}
if {$worst_pin eq ""} {
    error "stage_figures: no transition check in the report:\n$slew_report"
}

# cell area without the SRAMs, and the hold cells' share
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}

# vectorless power at the slow corner, from the timer's report in JSON
report_power -scene slow -format json > $scratch
set power_report [exec cat $scratch]
file delete $scratch
if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $power_report -> total_w]} {
    error "stage_figures: no total in the power report:\n$power_report"
}
set power_mw [expr {$total_w * 1000.0}]
set out [open $::env(FIGURE_OUT) w]
puts $out [join {stage setup_wns_ns setup_tns_ns hold_wns_ns worst_slew_ns slew_limit_ns worst_slew_pin cell_area_um2 hold_area_um2 power_mw} "\t"]
puts $out [join [list $stage [format %.3f $setup_wns] [format %.3f $setup_tns] [format %.3f $hold_wns] \
    [format %.3f $worst_slew] [format %.3f $worst_limit] $worst_pin [format %.0f $cell_area] \
    [format %.0f $hold_area] [format %.1f $power_mw]] "\t"]
close $out
puts "stage_figures: [exec cat $::env(FIGURE_OUT)]"
