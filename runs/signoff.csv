name,figure,value
lane,bench_symbol_cycles,9480
lane,cell_area_um2,7825.61
lane,core_area_um2,20430.5
lane,die_area_um2,21066.7
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.009004
lane,period_ns,0.941
lane,power_mw,75.9483
lane,setup_slack_ns,0.028209
lane,synth_cells,47718
lane,timed_endpoints,34572
lane,wire_length_um,293770
lane_eco,bench_symbol_cycles,9480
lane_eco,cell_area_um2,7916.02
lane_eco,core_area_um2,20430.5
lane_eco,die_area_um2,21066.7
lane_eco,eco_moved_removed_pct,0.441471
lane_eco,excepted_endpoints,0
lane_eco,exceptions,2
lane_eco,hold_slack_ns,0.009004
lane_eco,period_ns,0.941
lane_eco,power_mw,75.9622
lane_eco,setup_slack_ns,0.028209
lane_eco,synth_cells,49529
lane_eco,timed_endpoints,34572
lane_eco,wire_length_um,311028
pnc,bench_symbol_cycles,9480
pnc,cell_area_um2,2828.81
pnc,core_area_um2,127024
pnc,die_area_um2,128610
pnc,excepted_endpoints,652
pnc,exceptions,14
pnc,hold_slack_ns,0.009068
pnc,max_delays_ns,0.941
pnc,period_ns,0.941
pnc,power_mw,394.671
pnc,setup_slack_ns,0.081493
pnc,synth_cells,13969
pnc,timed_endpoints,17518
pnc,wire_length_um,319014
pnc_eco,bench_symbol_cycles,9480
pnc_eco,cell_area_um2,2828.81
pnc_eco,core_area_um2,127024
pnc_eco,die_area_um2,128610
pnc_eco,excepted_endpoints,652
pnc_eco,exceptions,14
pnc_eco,hold_slack_ns,0.009068
pnc_eco,max_delays_ns,0.941
pnc_eco,period_ns,0.941
pnc_eco,power_mw,394.727
pnc_eco,setup_slack_ns,0.081493
pnc_eco,synth_cells,13969
pnc_eco,timed_endpoints,17518
pnc_eco,wire_length_um,319014
