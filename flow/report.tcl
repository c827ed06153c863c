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
