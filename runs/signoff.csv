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
