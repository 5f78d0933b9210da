name,figure,value
trq_chip,bench_cycles,49475
trq_chip,bench_mixed_rx_throughput_pct,100
trq_chip,bench_pattern_rx_throughput_pct,98
trq_chip,bench_rx_throughput_pct,100
trq_chip,cell_area_um2,1.09614e+06
trq_chip,core_area_um2,2.93016e+06
trq_chip,die_area_um2,5.82257e+06
trq_chip,excepted_endpoints,2638
trq_chip,exceptions,22
trq_chip,hold_slack_ns,0.042768
trq_chip,max_delays_ns,8
trq_chip,period_ns,8.6957
trq_chip,power_mw,75.8345
trq_chip,setup_slack_ns,0.039714
trq_chip,synth_cells,55228
trq_chip,timed_endpoints,44121
trq_chip,wire_length_um,3.45705e+06
