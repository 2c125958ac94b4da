name,figure,value
baringo,bench_cycles_per_pair,21.3333
baringo,bench_latency_cycles,304
baringo,bench_workload_from_ns,1014.8
baringo,bench_workload_to_ns,4239.63
baringo,cell_area_um2,13681.8
baringo,core_area_um2,222782
baringo,die_area_um2,226894
baringo,excepted_endpoints,476
baringo,exceptions,16
baringo,hold_slack_ns,0.004573
baringo,max_delays_ns,5.7407
baringo,period_ns,0.7407
baringo,power_mw,479.907
baringo,setup_slack_ns,0.01794
baringo,synth_cells,58372
baringo,timed_endpoints,78220
baringo,wire_length_um,1.71763e+06
tile,bench_cycles_per_pair,21.3333
tile,bench_latency_cycles,304
tile,bench_workload_from_ns,1014.8
tile,bench_workload_to_ns,4239.63
tile,cell_area_um2,9028.58
tile,core_area_um2,13019.9
tile,die_area_um2,13241.3
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.009545
tile,period_ns,0.7407
tile,power_mw,30.9957
tile,setup_slack_ns,0.009426
tile,synth_cells,50291
tile,timed_endpoints,26818
tile,wire_length_um,319513
