name,figure,value
ioc_fabric,bench_aligned_rate_pct,93.5
ioc_fabric,bench_answer64_rate_pct,100
ioc_fabric,bench_cycles,4651
ioc_fabric,bench_line_rate_pct,100
ioc_fabric,bench_onehome_rate_pct,50.1
ioc_fabric,bench_random_rate_pct,97.4
ioc_fabric,bench_record_rate_pct,90.5
ioc_fabric,cell_area_um2,12586.1
ioc_fabric,core_area_um2,21474.1
ioc_fabric,die_area_um2,21974.6
ioc_fabric,excepted_endpoints,0
ioc_fabric,exceptions,4
ioc_fabric,hold_slack_ns,0.002568
ioc_fabric,period_ns,1.176
ioc_fabric,power_mw,19.1207
ioc_fabric,setup_slack_ns,-0.032057
ioc_fabric,synth_cells,43057
ioc_fabric,timed_endpoints,82642
ioc_fabric,wire_length_um,605723
ioc_slice,bench_aligned_rate_pct,100
ioc_slice,bench_answer64_rate_pct,100
ioc_slice,bench_cycles,43948
ioc_slice,bench_line_rate_pct,100
ioc_slice,bench_onehome_rate_pct,50.7
ioc_slice,bench_random_rate_pct,100
ioc_slice,bench_record_rate_pct,100
ioc_slice,bench_ring_burst_latency_cycles,6
ioc_slice,bench_ring_latency_cycles,7
ioc_slice,bench_slice_turn_rate_pct,100
ioc_slice,bench_stream16_rate_pct,100
ioc_slice,bench_stream4_rate_pct,100
ioc_slice,bench_stream8_rate_pct,100
ioc_slice,cell_area_um2,6050.67
ioc_slice,core_area_um2,14777.1
ioc_slice,die_area_um2,15041.9
ioc_slice,excepted_endpoints,0
ioc_slice,exceptions,4
ioc_slice,hold_slack_ns,0.013423
ioc_slice,period_ns,1.176
ioc_slice,power_mw,46.8665
ioc_slice,setup_slack_ns,0.001404
ioc_slice,synth_cells,26117
ioc_slice,timed_endpoints,32536
ioc_slice,wire_length_um,364084
