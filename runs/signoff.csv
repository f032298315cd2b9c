name,figure,value
ioc_slice,bench_aligned_rate_pct,93.5
ioc_slice,bench_answer64_rate_pct,100
ioc_slice,bench_cycles,4651
ioc_slice,bench_line_rate_pct,100
ioc_slice,bench_onehome_rate_pct,50.1
ioc_slice,bench_random_rate_pct,97.4
ioc_slice,bench_record_rate_pct,90.5
ioc_slice,cell_area_um2,6302.63
ioc_slice,core_area_um2,13504.3
ioc_slice,die_area_um2,13983.9
ioc_slice,excepted_endpoints,0
ioc_slice,exceptions,4
ioc_slice,hold_slack_ns,-0.031498
ioc_slice,period_ns,1.176
ioc_slice,power_mw,45.9043
ioc_slice,setup_slack_ns,-0.337224
ioc_slice,synth_cells,26411
ioc_slice,timed_endpoints,32796
ioc_slice,wire_length_um,452658
