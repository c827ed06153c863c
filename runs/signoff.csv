name,figure,value
capon,bench_gate_cycles,5848
capon,cell_area_um2,3.06413e+06
capon,core_area_um2,6.43604e+06
capon,die_area_um2,6.48561e+06
capon,excepted_endpoints,3514
capon,exceptions,18
capon,hold_slack_ns,0.12159
capon,max_delays_ns,7.692
capon,period_ns,7.692
capon,power_mw,115.459
capon,setup_slack_ns,0.160825
capon,synth_cells,171680
capon,timed_endpoints,85757
capon,wire_length_um,9.19349e+06
capon-eco,bench_gate_cycles,5848
capon-eco,cell_area_um2,3.06511e+06
capon-eco,core_area_um2,6.43604e+06
capon-eco,die_area_um2,6.48561e+06
capon-eco,eco_changed_pct,0.115241
capon-eco,excepted_endpoints,3514
capon-eco,exceptions,18
capon-eco,hold_slack_ns,0.101576
capon-eco,max_delays_ns,7.692
capon-eco,period_ns,7.692
capon-eco,power_mw,115.464
capon-eco,setup_slack_ns,0.161443
capon-eco,synth_cells,171680
capon-eco,timed_endpoints,85757
capon-eco,wire_length_um,9.19458e+06
