name,figure,value
lane,bench_symbol_cycles,9480
lane,cell_area_um2,7925.22
lane,core_area_um2,20430.5
lane,die_area_um2,21066.7
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.009698
lane,period_ns,0.941
lane,power_mw,76.221
lane,setup_slack_ns,0.042575
lane,synth_cells,47718
lane,timed_endpoints,34572
lane,wire_length_um,295251
lane_eco,bench_symbol_cycles,9480
lane_eco,cell_area_um2,8019.19
lane_eco,core_area_um2,20430.5
lane_eco,die_area_um2,21066.7
lane_eco,eco_moved_removed_pct,0.43235
lane_eco,excepted_endpoints,0
lane_eco,exceptions,2
lane_eco,hold_slack_ns,0.009698
lane_eco,period_ns,0.941
lane_eco,power_mw,76.2294
lane_eco,setup_slack_ns,0.018234
lane_eco,synth_cells,49529
lane_eco,timed_endpoints,34572
lane_eco,wire_length_um,309586
lane_metal,bench_symbol_cycles,9480
lane_metal,cell_area_um2,8019.19
lane_metal,core_area_um2,20430.5
lane_metal,die_area_um2,21066.7
lane_metal,excepted_endpoints,0
lane_metal,exceptions,2
lane_metal,hold_slack_ns,0.009706
lane_metal,period_ns,0.941
lane_metal,power_mw,76.2295
lane_metal,setup_slack_ns,0.012298
lane_metal,synth_cells,49052
lane_metal,timed_endpoints,34572
lane_metal,wire_length_um,309923
pnc,bench_symbol_cycles,9480
pnc,cell_area_um2,2836.89
pnc,core_area_um2,127024
pnc,die_area_um2,128610
pnc,excepted_endpoints,652
pnc,exceptions,14
pnc,hold_slack_ns,0.014511
pnc,max_delays_ns,0.941
pnc,period_ns,0.941
pnc,power_mw,395.845
pnc,setup_slack_ns,0.064976
pnc,synth_cells,13969
pnc,timed_endpoints,17518
pnc,wire_length_um,320163
pnc_eco,bench_symbol_cycles,9480
pnc_eco,cell_area_um2,2836.89
pnc_eco,core_area_um2,127024
pnc_eco,die_area_um2,128610
pnc_eco,excepted_endpoints,652
pnc_eco,exceptions,14
pnc_eco,hold_slack_ns,0.014511
pnc_eco,max_delays_ns,0.941
pnc_eco,period_ns,0.941
pnc_eco,power_mw,395.879
pnc_eco,setup_slack_ns,0.064976
pnc_eco,synth_cells,13969
pnc_eco,timed_endpoints,17518
pnc_eco,wire_length_um,320163
pnc_metal,bench_symbol_cycles,9480
pnc_metal,cell_area_um2,2836.89
pnc_metal,core_area_um2,127024
pnc_metal,die_area_um2,128610
pnc_metal,excepted_endpoints,652
pnc_metal,exceptions,14
pnc_metal,hold_slack_ns,0.014511
pnc_metal,max_delays_ns,0.941
pnc_metal,period_ns,0.941
pnc_metal,power_mw,395.879
pnc_metal,setup_slack_ns,0.064976
pnc_metal,synth_cells,13969
pnc_metal,timed_endpoints,17518
pnc_metal,wire_length_um,320163
