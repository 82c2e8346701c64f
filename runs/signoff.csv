name,figure,value
lane,bench_symbol_cycles,9480
lane,cell_area_um2,7911.6
lane,core_area_um2,20430.5
lane,die_area_um2,21066.7
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.007897
lane,period_ns,0.941
lane,power_mw,87.9014
lane,setup_slack_ns,0.035969
lane,synth_cells,48398
lane,timed_endpoints,34554
lane,wire_length_um,298005
lane_eco,bench_symbol_cycles,9480
lane_eco,cell_area_um2,7996.55
lane_eco,core_area_um2,20430.5
lane_eco,die_area_um2,21066.7
lane_eco,eco_moved_removed_pct,0.430335
lane_eco,excepted_endpoints,0
lane_eco,exceptions,2
lane_eco,hold_slack_ns,0.007771
lane_eco,period_ns,0.941
lane_eco,power_mw,87.9127
lane_eco,setup_slack_ns,0.032986
lane_eco,synth_cells,49259
lane_eco,timed_endpoints,34554
lane_eco,wire_length_um,315555
pnc,bench_symbol_cycles,9480
pnc,cell_area_um2,2801.62
pnc,core_area_um2,127024
pnc,die_area_um2,128610
pnc,excepted_endpoints,652
pnc,exceptions,14
pnc,hold_slack_ns,0.011769
pnc,max_delays_ns,0.941
pnc,period_ns,0.941
pnc,power_mw,459.391
pnc,setup_slack_ns,0.068614
pnc,synth_cells,13976
pnc,timed_endpoints,17506
pnc,wire_length_um,319435
pnc_eco,bench_symbol_cycles,9480
pnc_eco,cell_area_um2,2801.62
pnc_eco,core_area_um2,127024
pnc_eco,die_area_um2,128610
pnc_eco,excepted_endpoints,652
pnc_eco,exceptions,14
pnc_eco,hold_slack_ns,0.011769
pnc_eco,max_delays_ns,0.941
pnc_eco,period_ns,0.941
pnc_eco,power_mw,459.436
pnc_eco,setup_slack_ns,0.068614
pnc_eco,synth_cells,13976
pnc_eco,timed_endpoints,17506
pnc_eco,wire_length_um,319435
