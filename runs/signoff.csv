name,figure,value
albite_fde,bench_block_interval,319.6
albite_fde,bench_latency_cycles,819
albite_fde,cell_area_um2,16559.7
albite_fde,core_area_um2,37635.1
albite_fde,die_area_um2,39366
albite_fde,excepted_endpoints,0
albite_fde,exceptions,3
albite_fde,hold_slack_ns,0.001949
albite_fde,period_ns,0.943
albite_fde,power_mw,108.8
albite_fde,setup_slack_ns,0.008348
albite_fde,synth_cells,112294
albite_fde,timed_endpoints,71735
albite_fde,wire_length_um,698958
