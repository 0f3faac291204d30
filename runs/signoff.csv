name,figure,value
ite,bench_hit_latency_cycles,6
ite,bench_miss_read_cycles,11
ite,bench_mixed_miss_read_cycles,12
ite,bench_worst_miss_read_cycles,24
ite,cell_area_um2,16235.5
ite,core_area_um2,49382.5
ite,die_area_um2,51329.4
ite,excepted_endpoints,340
ite,exceptions,8
ite,hold_slack_ns,0.001721
ite,max_delays_ns,1.111
ite,period_ns,1.111
ite,power_mw,61.8502
ite,setup_slack_ns,0.110978
ite,synth_cells,87872
ite,timed_endpoints,82064
ite,wire_length_um,1.01084e+06
