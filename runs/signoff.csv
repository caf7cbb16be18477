name,figure,value
fde,bench_block_cycles,1756
fde,bench_block_latency_cycles,2350
fde,bench_correction_block_cycles,1755
fde,cell_area_um2,1.22479e+06
fde,core_area_um2,4.29534e+06
fde,die_area_um2,4.42597e+06
fde,excepted_endpoints,282
fde,exceptions,26
fde,hold_slack_ns,0.074177
fde,max_delays_ns,19.2
fde,period_ns,8.333
fde,power_mw,89.9113
fde,setup_slack_ns,0.458302
fde,synth_cells,60222
fde,timed_endpoints,58303
fde,wire_length_um,3.72104e+06
