# stage report, sourced with $stage set
set report $build/reports/$stage
file mkdir $report
report_worst_slack -max -digits 3 > $report/wns.txt
report_worst_slack -min -digits 3 >> $report/wns.txt
report_tns -digits 3 >> $report/wns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.txt
report_design_area > $report/area.txt
puts "stage $stage: [string map {\n { }} [exec cat $report/wns.txt]]"
puts "stage $stage: [exec cat $report/area.txt]"

# by scene
file delete $report/scenes.txt
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scene $scene -format end -group_path_count 3 -digits 3 >> $report/scenes.txt
}

# hold buffers
set hold_area 0.0
set hold_count 0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr hold_count
}
puts "stage $stage: $hold_count hold buffers, [format %.0f $hold_area] um2"
