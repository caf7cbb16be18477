name,figure,value
fde,bench_block_cycles,1756
fde,bench_block_latency_cycles,2350
fde,cell_area_um2,1.18096e+06
fde,core_area_um2,4.29534e+06
fde,die_area_um2,4.42597e+06
fde,excepted_endpoints,282
fde,exceptions,26
fde,hold_slack_ns,0.089786
fde,max_delays_ns,19.2
fde,period_ns,8.333
fde,power_mw,86.5523
fde,setup_slack_ns,0.574838
fde,synth_cells,56949
fde,timed_endpoints,56163
fde,wire_length_um,3.68849e+06
