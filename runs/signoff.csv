name,figure,value
trq_chip,bench_cycles,51798
trq_chip,bench_idle_end_ns,447676
trq_chip,bench_idle_start_ns,427677
trq_chip,bench_mixed_rx_throughput_pct,100
trq_chip,bench_pattern_burst_rx_throughput_pct,84
trq_chip,bench_pattern_rx_throughput_pct,98
trq_chip,bench_pattern_short_rx_throughput_pct,76
trq_chip,bench_rx_throughput_pct,100
trq_chip,bench_traffic_end_ns,424227
trq_chip,bench_traffic_start_ns,231625
trq_chip,cell_area_um2,1.10899e+06
trq_chip,core_area_um2,2.93016e+06
trq_chip,die_area_um2,5.82257e+06
trq_chip,excepted_endpoints,2638
trq_chip,exceptions,22
trq_chip,hold_slack_ns,0.053372
trq_chip,max_delays_ns,8
trq_chip,period_ns,8.6957
trq_chip,power_mw,93.5556
trq_chip,setup_slack_ns,0.035346
trq_chip,synth_cells,55658
trq_chip,timed_endpoints,44417
trq_chip,wire_length_um,3.67569e+06
trq_chip_eco,bench_cycles,51798
trq_chip_eco,bench_idle_end_ns,447676
trq_chip_eco,bench_idle_start_ns,427677
trq_chip_eco,bench_mixed_rx_throughput_pct,100
trq_chip_eco,bench_pattern_burst_rx_throughput_pct,84
trq_chip_eco,bench_pattern_rx_throughput_pct,98
trq_chip_eco,bench_pattern_short_rx_throughput_pct,76
trq_chip_eco,bench_rx_throughput_pct,100
trq_chip_eco,bench_traffic_end_ns,424227
trq_chip_eco,bench_traffic_start_ns,231625
trq_chip_eco,cell_area_um2,1.11159e+06
trq_chip_eco,core_area_um2,2.93016e+06
trq_chip_eco,die_area_um2,5.82257e+06
trq_chip_eco,excepted_endpoints,2638
trq_chip_eco,exceptions,22
trq_chip_eco,hold_slack_ns,0.053372
trq_chip_eco,max_delays_ns,8
trq_chip_eco,period_ns,8.6957
trq_chip_eco,power_mw,93.6309
trq_chip_eco,setup_slack_ns,0.035346
trq_chip_eco,synth_cells,55587
trq_chip_eco,timed_endpoints,44417
trq_chip_eco,wire_length_um,3.72858e+06
