name,figure,value
albite_fde,bench_block_interval,319.6
albite_fde,bench_latency_cycles,819
albite_fde,cell_area_um2,15998.1
albite_fde,core_area_um2,36869.2
albite_fde,die_area_um2,38582.6
albite_fde,excepted_endpoints,0
albite_fde,exceptions,3
albite_fde,hold_slack_ns,0.003156
albite_fde,period_ns,0.943
albite_fde,power_mw,88.708
albite_fde,setup_slack_ns,0.025062
albite_fde,synth_cells,103062
albite_fde,timed_endpoints,71774
albite_fde,wire_length_um,635012
albite_fde_eco,bench_block_interval,318.8
albite_fde_eco,bench_latency_cycles,819
albite_fde_eco,cell_area_um2,16001.8
albite_fde_eco,core_area_um2,36869.2
albite_fde_eco,die_area_um2,38582.6
albite_fde_eco,eco_instances,25
albite_fde_eco,excepted_endpoints,0
albite_fde_eco,exceptions,3
albite_fde_eco,hold_slack_ns,0.003156
albite_fde_eco,period_ns,0.943
albite_fde_eco,power_mw,89.1268
albite_fde_eco,setup_slack_ns,0.018356
albite_fde_eco,synth_cells,103083
albite_fde_eco,timed_endpoints,71794
albite_fde_eco,wire_length_um,635469
