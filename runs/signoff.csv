name,figure,value
ite,bench_ch_in_stall_cycles,0
ite,bench_contended_miss_read_cycles,10.1
ite,bench_fe_req_ready_low_cycles,0
ite,bench_hit_latency_cycles,6
ite,bench_late_miss_read_cycles,10.4
ite,bench_miss_read_cycles,10
ite,bench_mixed_miss_read_cycles,10
ite,bench_reg_ack_cycles,5
ite,bench_worst_miss_read_cycles,22
ite,cell_area_um2,16428.1
ite,core_area_um2,49382.5
ite,die_area_um2,51329.4
ite,excepted_endpoints,340
ite,exceptions,8
ite,hold_slack_ns,0.007818
ite,max_delays_ns,1.111
ite,period_ns,1.111
ite,power_mw,67.9077
ite,setup_slack_ns,0.007848
ite,synth_cells,79825
ite,timed_endpoints,92588
ite,wire_length_um,1.02563e+06
ite_eco1,bench_contended_miss_read_cycles,10.1
ite_eco1,bench_hit_latency_cycles,6
ite_eco1,bench_late_miss_read_cycles,10.4
ite_eco1,bench_miss_read_cycles,10
ite_eco1,bench_mixed_miss_read_cycles,10
ite_eco1,bench_worst_miss_read_cycles,22
ite_eco1,cell_area_um2,16360.9
ite_eco1,core_area_um2,49382.5
ite_eco1,die_area_um2,51329.4
ite_eco1,excepted_endpoints,340
ite_eco1,exceptions,8
ite_eco1,hold_slack_ns,0.007504
ite_eco1,max_delays_ns,1.111
ite_eco1,period_ns,1.111
ite_eco1,power_mw,67.6642
ite_eco1,setup_slack_ns,0.031644
ite_eco1,synth_cells,80817
ite_eco1,timed_endpoints,92324
ite_eco1,wire_length_um,1.03521e+06
