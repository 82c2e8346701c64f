name,figure,value
lane,bench_symbol_cycles,9480
lane,cell_area_um2,7925.22
lane,core_area_um2,20430.5
lane,die_area_um2,21066.7
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.008739
lane,period_ns,0.941
lane,power_mw,76.221
lane,setup_slack_ns,0.030132
lane,synth_cells,47718
lane,timed_endpoints,42984
lane,wire_length_um,295251
lane_1125,bench_symbol_cycles,9480
lane_1125,cell_area_um2,8123.51
lane_1125,core_area_um2,20810.4
lane_1125,die_area_um2,21452.4
lane_1125,excepted_endpoints,0
lane_1125,exceptions,1
lane_1125,hold_slack_ns,0.009211
lane_1125,period_ns,0.888
lane_1125,power_mw,80.6926
lane_1125,setup_slack_ns,0.023661
lane_1125,synth_cells,49791
lane_1125,timed_endpoints,42984
lane_1125,wire_length_um,300415
lane_area,bench_symbol_cycles,9480
lane_area,cell_area_um2,7479.6
lane_area,core_area_um2,19376.5
lane_area,die_area_um2,19996.1
lane_area,excepted_endpoints,0
lane_area,exceptions,1
lane_area,hold_slack_ns,0.00879
lane_area,period_ns,0.941
lane_area,power_mw,75.2683
lane_area,setup_slack_ns,0.016576
lane_area,synth_cells,43487
lane_area,timed_endpoints,39781
lane_area,wire_length_um,279979
lane_eco,bench_symbol_cycles,9480
lane_eco,cell_area_um2,8009.55
lane_eco,core_area_um2,20430.5
lane_eco,die_area_um2,21066.7
lane_eco,eco_moved_removed_pct,0.43235
lane_eco,excepted_endpoints,0
lane_eco,exceptions,1
lane_eco,hold_slack_ns,0.008739
lane_eco,period_ns,0.941
lane_eco,power_mw,76.2336
lane_eco,setup_slack_ns,0.03014
lane_eco,synth_cells,49529
lane_eco,timed_endpoints,42984
lane_eco,wire_length_um,308801
lane_metal,bench_symbol_cycles,9480
lane_metal,cell_area_um2,8009.55
lane_metal,core_area_um2,20430.5
lane_metal,die_area_um2,21066.7
lane_metal,excepted_endpoints,0
lane_metal,exceptions,1
lane_metal,hold_slack_ns,0.008739
lane_metal,period_ns,0.941
lane_metal,power_mw,76.2337
lane_metal,setup_slack_ns,0.009543
lane_metal,synth_cells,49052
lane_metal,timed_endpoints,42984
lane_metal,wire_length_um,309138
pnc,bench_symbol_cycles,9480
pnc,cell_area_um2,2915.71
pnc,core_area_um2,127024
pnc,die_area_um2,128610
pnc,excepted_endpoints,12074
pnc,exceptions,14
pnc,hold_slack_ns,0.013995
pnc,max_delays_ns,10.941
pnc,period_ns,0.941
pnc,power_mw,395.736
pnc,setup_slack_ns,0.077338
pnc,synth_cells,14482
pnc,timed_endpoints,21704
pnc,wire_length_um,327260
pnc_1125,bench_symbol_cycles,9480
pnc_1125,cell_area_um2,2964.39
pnc_1125,core_area_um2,128579
pnc_1125,die_area_um2,130175
pnc_1125,excepted_endpoints,12074
pnc_1125,exceptions,14
pnc_1125,hold_slack_ns,0.014205
pnc_1125,max_delays_ns,10.888
pnc_1125,period_ns,0.888
pnc_1125,power_mw,418.812
pnc_1125,setup_slack_ns,0.063136
pnc_1125,synth_cells,14462
pnc_1125,timed_endpoints,21704
pnc_1125,wire_length_um,329846
pnc_area,bench_symbol_cycles,9480
pnc_area,cell_area_um2,2912.12
pnc_area,core_area_um2,122097
pnc_area,die_area_um2,123653
pnc_area,excepted_endpoints,12074
pnc_area,exceptions,14
pnc_area,hold_slack_ns,0.012532
pnc_area,max_delays_ns,10.941
pnc_area,period_ns,0.941
pnc_area,power_mw,391.992
pnc_area,setup_slack_ns,0.080594
pnc_area,synth_cells,14482
pnc_area,timed_endpoints,21704
pnc_area,wire_length_um,318819
pnc_column,bench_symbol_cycles,9480
pnc_column,cell_area_um2,2978.39
pnc_column,core_area_um2,126450
pnc_column,die_area_um2,128099
pnc_column,excepted_endpoints,12074
pnc_column,exceptions,14
pnc_column,hold_slack_ns,0.01244
pnc_column,max_delays_ns,10.941
pnc_column,period_ns,0.941
pnc_column,power_mw,396.14
pnc_column,setup_slack_ns,0.059514
pnc_column,synth_cells,14482
pnc_column,timed_endpoints,21704
pnc_column,wire_length_um,341584
pnc_eco,bench_symbol_cycles,9480
pnc_eco,cell_area_um2,2915.71
pnc_eco,core_area_um2,127024
pnc_eco,die_area_um2,128610
pnc_eco,excepted_endpoints,12074
pnc_eco,exceptions,14
pnc_eco,hold_slack_ns,0.013995
pnc_eco,max_delays_ns,10.941
pnc_eco,period_ns,0.941
pnc_eco,power_mw,395.787
pnc_eco,setup_slack_ns,0.077338
pnc_eco,synth_cells,14482
pnc_eco,timed_endpoints,21704
pnc_eco,wire_length_um,327260
pnc_metal,bench_symbol_cycles,9480
pnc_metal,cell_area_um2,2915.71
pnc_metal,core_area_um2,127024
pnc_metal,die_area_um2,128610
pnc_metal,excepted_endpoints,12074
pnc_metal,exceptions,14
pnc_metal,hold_slack_ns,0.013995
pnc_metal,max_delays_ns,10.941
pnc_metal,period_ns,0.941
pnc_metal,power_mw,395.787
pnc_metal,setup_slack_ns,0.077338
pnc_metal,synth_cells,14482
pnc_metal,timed_endpoints,21704
pnc_metal,wire_length_um,327260
