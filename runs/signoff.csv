name,figure,value
capon,bench_gate_cycles,5848
capon,cell_area_um2,3.09983e+06
capon,core_area_um2,6.43604e+06
capon,die_area_um2,6.48561e+06
capon,excepted_endpoints,3764
capon,exceptions,18
capon,hold_slack_ns,0.121605
capon,max_delays_ns,7.692
capon,period_ns,7.692
capon,power_mw,117.017
capon,setup_slack_ns,0.387348
capon,synth_cells,171680
capon,timed_endpoints,86257
capon,wire_length_um,9.37133e+06
capon-change,bench_gate_cycles,5848
capon-change,cell_area_um2,3.09983e+06
capon-change,core_area_um2,6.43604e+06
capon-change,die_area_um2,6.48561e+06
capon-change,excepted_endpoints,3766
capon-change,exceptions,18
capon-change,hold_slack_ns,0.121605
capon-change,max_delays_ns,7.692
capon-change,period_ns,7.692
capon-change,power_mw,117.017
capon-change,setup_slack_ns,0.372705
capon-change,synth_cells,172169
capon-change,timed_endpoints,86259
capon-change,wire_length_um,9.37209e+06
capon-eco,bench_gate_cycles,5848
capon-eco,cell_area_um2,3.10058e+06
capon-eco,core_area_um2,6.43604e+06
capon-eco,die_area_um2,6.48561e+06
capon-eco,eco_changed_pct,0.101963
capon-eco,excepted_endpoints,3764
capon-eco,exceptions,18
capon-eco,hold_slack_ns,0.101605
capon-eco,max_delays_ns,7.692
capon-eco,period_ns,7.692
capon-eco,power_mw,117.02
capon-eco,setup_slack_ns,0.393048
capon-eco,synth_cells,171680
capon-eco,timed_endpoints,86257
capon-eco,wire_length_um,9.37216e+06
capon-eco-change,bench_gate_cycles,5848
capon-eco-change,cell_area_um2,3.10058e+06
capon-eco-change,core_area_um2,6.43604e+06
capon-eco-change,die_area_um2,6.48561e+06
capon-eco-change,excepted_endpoints,3766
capon-eco-change,exceptions,18
capon-eco-change,hold_slack_ns,0.101605
capon-eco-change,max_delays_ns,7.692
capon-eco-change,period_ns,7.692
capon-eco-change,power_mw,117.021
capon-eco-change,setup_slack_ns,0.374388
capon-eco-change,synth_cells,172169
capon-eco-change,timed_endpoints,86259
capon-eco-change,wire_length_um,9.37292e+06
capon-lp,bench_gate_cycles,5848
capon-lp,cell_area_um2,3.09924e+06
capon-lp,core_area_um2,6.43604e+06
capon-lp,die_area_um2,6.48561e+06
capon-lp,excepted_endpoints,3979
capon-lp,exceptions,20
capon-lp,hold_slack_ns,0.098574
capon-lp,max_delays_ns,7.692
capon-lp,period_ns,7.692
capon-lp,power_mw,92.3999
capon-lp,setup_slack_ns,0.349054
capon-lp,synth_cells,170618
capon-lp,timed_endpoints,86301
capon-lp,wire_length_um,9.2451e+06
capon-lp-eco,bench_gate_cycles,5848
capon-lp-eco,cell_area_um2,3.09958e+06
capon-lp-eco,core_area_um2,6.43604e+06
capon-lp-eco,die_area_um2,6.48561e+06
capon-lp-eco,eco_changed_pct,0.0476351
capon-lp-eco,excepted_endpoints,3979
capon-lp-eco,exceptions,20
capon-lp-eco,hold_slack_ns,0.078575
capon-lp-eco,max_delays_ns,7.692
capon-lp-eco,period_ns,7.692
capon-lp-eco,power_mw,92.4022
capon-lp-eco,setup_slack_ns,0.348598
capon-lp-eco,synth_cells,170618
capon-lp-eco,timed_endpoints,86301
capon-lp-eco,wire_length_um,9.24535e+06
capon143,bench_gate_cycles,5848
capon143,cell_area_um2,3.13986e+06
capon143,core_area_um2,6.43604e+06
capon143,die_area_um2,6.48561e+06
capon143,excepted_endpoints,3792
capon143,exceptions,18
capon143,hold_slack_ns,0.102395
capon143,max_delays_ns,7
capon143,period_ns,7
capon143,power_mw,127.374
capon143,setup_slack_ns,0.087624
capon143,synth_cells,173261
capon143,timed_endpoints,86297
capon143,wire_length_um,9.6105e+06
capon143-eco,bench_gate_cycles,5848
capon143-eco,cell_area_um2,3.14041e+06
capon143-eco,core_area_um2,6.43604e+06
capon143-eco,die_area_um2,6.48561e+06
capon143-eco,eco_changed_pct,0.114288
capon143-eco,excepted_endpoints,3792
capon143-eco,exceptions,18
capon143-eco,hold_slack_ns,0.0824
capon143-eco,max_delays_ns,7
capon143-eco,period_ns,7
capon143-eco,power_mw,127.379
capon143-eco,setup_slack_ns,0.087606
capon143-eco,synth_cells,173261
capon143-eco,timed_endpoints,86297
capon143-eco,wire_length_um,9.61185e+06
