name,figure,value
albite_fde,bench_block_interval,319.6
albite_fde,bench_latency_cycles,819
albite_fde,cell_area_um2,15887.6
albite_fde,core_area_um2,36869.2
albite_fde,die_area_um2,38582.6
albite_fde,excepted_endpoints,0
albite_fde,exceptions,3
albite_fde,hold_slack_ns,-0.001095
albite_fde,period_ns,0.943
albite_fde,power_mw,107.572
albite_fde,setup_slack_ns,0.005347
albite_fde,synth_cells,108146
albite_fde,timed_endpoints,71474
albite_fde,wire_length_um,654945
