name,figure,value
capon,bench_gate_cycles,5848
capon,cell_area_um2,3.05756e+06
capon,core_area_um2,6.43604e+06
capon,die_area_um2,6.48561e+06
capon,excepted_endpoints,3514
capon,exceptions,18
capon,hold_slack_ns,0.110676
capon,max_delays_ns,7.692
capon,period_ns,7.692
capon,power_mw,116.071
capon,setup_slack_ns,0.218602
capon,synth_cells,171680
capon,timed_endpoints,85757
capon,wire_length_um,9.27034e+06
