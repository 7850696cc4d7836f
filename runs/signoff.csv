name,figure,value
egress_sched,bench_deq_latency_max,8
egress_sched,bench_equal_rank_wait_max,176
egress_sched,bench_port_mpps_min,600.24
egress_sched,cell_area_um2,2547.67
egress_sched,core_area_um2,110876
egress_sched,die_area_um2,112500
egress_sched,excepted_endpoints,180
egress_sched,exceptions,30
egress_sched,hold_slack_ns,0.007266
egress_sched,max_delays_ns,0.833
egress_sched,period_ns,0.833
egress_sched,power_mw,82.2435
egress_sched,setup_slack_ns,0.064607
egress_sched,synth_cells,7697
egress_sched,timed_endpoints,13678
egress_sched,wire_length_um,297820
sched_tile,bench_equal_rank_wait_max,2489
sched_tile,bench_tile_mpps_min,600.24
sched_tile,cell_area_um2,6378.92
sched_tile,core_area_um2,9484.23
sched_tile,die_area_um2,9588.74
sched_tile,excepted_endpoints,0
sched_tile,exceptions,2
sched_tile,hold_slack_ns,0.010633
sched_tile,period_ns,0.833
sched_tile,power_mw,8.59919
sched_tile,setup_slack_ns,0.044026
sched_tile,synth_cells,31828
sched_tile,timed_endpoints,40484
sched_tile,wire_length_um,190455
