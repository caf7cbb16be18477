name,figure,value
fde,bench_after_restart_block_cycles,1598
fde,bench_after_restart_latency_cycles,250
fde,bench_block_cycles,1755
fde,bench_block_latency_cycles,2352
fde,bench_restart_block_cycles,1572
fde,bench_restart_latency_cycles,249
fde,cell_area_um2,1.27072e+06
fde,core_area_um2,4.29534e+06
fde,die_area_um2,4.42597e+06
fde,excepted_endpoints,306
fde,exceptions,26
fde,hold_slack_ns,0.090728
fde,max_delays_ns,19.2
fde,period_ns,8.333
fde,power_mw,91.3144
fde,setup_slack_ns,0.364976
fde,synth_cells,61717
fde,timed_endpoints,60127
fde,wire_length_um,3.8992e+06
fde_1_3,bench_after_restart_block_cycles,1598
fde_1_3,bench_after_restart_latency_cycles,250
fde_1_3,bench_block_cycles,1755
fde_1_3,bench_block_latency_cycles,2352
fde_1_3,bench_restart_block_cycles,1572
fde_1_3,bench_restart_latency_cycles,249
fde_1_3,cell_area_um2,1.27588e+06
fde_1_3,core_area_um2,4.29534e+06
fde_1_3,die_area_um2,4.42597e+06
fde_1_3,excepted_endpoints,306
fde_1_3,exceptions,26
fde_1_3,hold_slack_ns,0.090656
fde_1_3,max_delays_ns,19.2
fde_1_3,period_ns,8.333
fde_1_3,power_mw,91.2292
fde_1_3,setup_slack_ns,0.301219
fde_1_3,synth_cells,61717
fde_1_3,timed_endpoints,60393
fde_1_3,wire_length_um,3.92515e+06
fde_1_4,bench_after_restart_block_cycles,1598
fde_1_4,bench_after_restart_latency_cycles,250
fde_1_4,bench_block_cycles,1755
fde_1_4,bench_block_latency_cycles,2352
fde_1_4,bench_restart_block_cycles,1572
fde_1_4,bench_restart_latency_cycles,249
fde_1_4,cell_area_um2,1.27588e+06
fde_1_4,core_area_um2,4.29534e+06
fde_1_4,die_area_um2,4.42597e+06
fde_1_4,excepted_endpoints,306
fde_1_4,exceptions,26
fde_1_4,hold_slack_ns,0.090657
fde_1_4,max_delays_ns,19.2
fde_1_4,period_ns,8.333
fde_1_4,power_mw,91.2296
fde_1_4,setup_slack_ns,0.307753
fde_1_4,synth_cells,62032
fde_1_4,timed_endpoints,60393
fde_1_4,wire_length_um,3.92689e+06
fde_1_5,bench_after_restart_block_cycles,1598
fde_1_5,bench_after_restart_latency_cycles,250
fde_1_5,bench_block_cycles,1755
fde_1_5,bench_block_latency_cycles,2352
fde_1_5,bench_restart_block_cycles,1572
fde_1_5,bench_restart_latency_cycles,249
fde_1_5,cell_area_um2,1.27588e+06
fde_1_5,core_area_um2,4.29534e+06
fde_1_5,die_area_um2,4.42597e+06
fde_1_5,excepted_endpoints,306
fde_1_5,exceptions,26
fde_1_5,hold_slack_ns,0.090656
fde_1_5,max_delays_ns,19.2
fde_1_5,period_ns,8.333
fde_1_5,power_mw,91.236
fde_1_5,setup_slack_ns,0.305445
fde_1_5,synth_cells,61690
fde_1_5,timed_endpoints,60399
fde_1_5,wire_length_um,3.92847e+06
fde_2_0,bench_after_restart_block_cycles,1598
fde_2_0,bench_after_restart_latency_cycles,250
fde_2_0,bench_block_cycles,1755
fde_2_0,bench_block_latency_cycles,2352
fde_2_0,bench_restart_block_cycles,1572
fde_2_0,bench_restart_latency_cycles,249
fde_2_0,cell_area_um2,1.25758e+06
fde_2_0,core_area_um2,4.29534e+06
fde_2_0,die_area_um2,4.42597e+06
fde_2_0,excepted_endpoints,462
fde_2_0,exceptions,28
fde_2_0,hold_slack_ns,0.11606
fde_2_0,max_delays_ns,19.2
fde_2_0,period_ns,8.333
fde_2_0,power_mw,45.8535
fde_2_0,setup_slack_ns,0.32306
fde_2_0,synth_cells,61543
fde_2_0,timed_endpoints,87197
fde_2_0,wire_length_um,3.80089e+06
fde_2_1,bench_after_restart_block_cycles,1598
fde_2_1,bench_after_restart_latency_cycles,250
fde_2_1,bench_block_cycles,1755
fde_2_1,bench_block_latency_cycles,2352
fde_2_1,bench_restart_block_cycles,1572
fde_2_1,bench_restart_latency_cycles,249
fde_2_1,cell_area_um2,1.26082e+06
fde_2_1,core_area_um2,4.29534e+06
fde_2_1,die_area_um2,4.42597e+06
fde_2_1,excepted_endpoints,474
fde_2_1,exceptions,28
fde_2_1,hold_slack_ns,0.09093
fde_2_1,max_delays_ns,19.2
fde_2_1,period_ns,8.333
fde_2_1,power_mw,45.9779
fde_2_1,setup_slack_ns,0.590012
fde_2_1,synth_cells,61672
fde_2_1,timed_endpoints,87325
fde_2_1,wire_length_um,3.7726e+06
