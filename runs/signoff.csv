name,figure,value
albite_fde,bench_block_interval,314.8
albite_fde,bench_latency_cycles,819
albite_fde,cell_area_um2,16828.9
albite_fde,core_area_um2,36869.2
albite_fde,die_area_um2,38582.6
albite_fde,excepted_endpoints,0
albite_fde,exceptions,3
albite_fde,hold_slack_ns,0.003013
albite_fde,period_ns,0.943
albite_fde,power_mw,89.9351
albite_fde,setup_slack_ns,0.035376
albite_fde,synth_cells,107015
albite_fde,timed_endpoints,78651
albite_fde,wire_length_um,651937
albite_fde_eco,bench_block_interval,314.8
albite_fde_eco,bench_latency_cycles,819
albite_fde_eco,cell_area_um2,16833.2
albite_fde_eco,core_area_um2,36869.2
albite_fde_eco,die_area_um2,38582.6
albite_fde_eco,eco_instances,33
albite_fde_eco,excepted_endpoints,0
albite_fde_eco,exceptions,3
albite_fde_eco,hold_slack_ns,0.002983
albite_fde_eco,period_ns,0.943
albite_fde_eco,power_mw,90.4582
albite_fde_eco,setup_slack_ns,0.035374
albite_fde_eco,synth_cells,107036
albite_fde_eco,timed_endpoints,78671
albite_fde_eco,wire_length_um,652231
