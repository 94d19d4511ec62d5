name,figure,value
albite_fde,bench_block_interval,319.6
albite_fde,bench_latency_cycles,819
albite_fde,cell_area_um2,16333.6
albite_fde,core_area_um2,36869.2
albite_fde,die_area_um2,38582.6
albite_fde,excepted_endpoints,0
albite_fde,exceptions,3
albite_fde,hold_slack_ns,0.003013
albite_fde,period_ns,0.943
albite_fde,power_mw,109.172
albite_fde,setup_slack_ns,0.021066
albite_fde,synth_cells,103250
albite_fde,timed_endpoints,71735
albite_fde,wire_length_um,650976
