name,figure,value
egress_sched,bench_deq_latency_max,8
egress_sched,bench_equal_rank_wait_max,176
egress_sched,bench_port_mpps_min,600.24
egress_sched,cell_area_um2,2536.19
egress_sched,core_area_um2,110876
egress_sched,die_area_um2,112500
egress_sched,excepted_endpoints,180
egress_sched,exceptions,30
egress_sched,hold_slack_ns,0.007982
egress_sched,max_delays_ns,0.833
egress_sched,period_ns,0.833
egress_sched,power_mw,83.9596
egress_sched,setup_slack_ns,0.100616
egress_sched,synth_cells,8211
egress_sched,timed_endpoints,13874
egress_sched,wire_length_um,305890
egress_sched_1300,bench_deq_latency_max,8
egress_sched_1300,bench_equal_rank_wait_max,176
egress_sched_1300,bench_port_mpps_min,650.2
egress_sched_1300,cell_area_um2,2536.19
egress_sched_1300,core_area_um2,110876
egress_sched_1300,die_area_um2,112500
egress_sched_1300,excepted_endpoints,180
egress_sched_1300,exceptions,30
egress_sched_1300,hold_slack_ns,0.007982
egress_sched_1300,max_delays_ns,0.769
egress_sched_1300,period_ns,0.769
egress_sched_1300,power_mw,90.883
egress_sched_1300,setup_slack_ns,0.036616
egress_sched_1300,synth_cells,8211
egress_sched_1300,timed_endpoints,13874
egress_sched_1300,wire_length_um,305890
sched_tile,bench_equal_rank_wait_max,2489
sched_tile,bench_tile_mpps_min,600.24
sched_tile,cell_area_um2,6436.49
sched_tile,core_area_um2,9484.23
sched_tile,die_area_um2,9588.74
sched_tile,excepted_endpoints,0
sched_tile,exceptions,2
sched_tile,hold_slack_ns,0.010475
sched_tile,period_ns,0.833
sched_tile,power_mw,8.78575
sched_tile,setup_slack_ns,0.086158
sched_tile,synth_cells,32005
sched_tile,timed_endpoints,40484
sched_tile,wire_length_um,186592
sched_tile_1300,bench_equal_rank_wait_max,2489
sched_tile_1300,bench_tile_mpps_min,650.2
sched_tile_1300,cell_area_um2,6436.49
sched_tile_1300,core_area_um2,9484.23
sched_tile_1300,die_area_um2,9588.74
sched_tile_1300,excepted_endpoints,0
sched_tile_1300,exceptions,2
sched_tile_1300,hold_slack_ns,0.010475
sched_tile_1300,period_ns,0.769
sched_tile_1300,power_mw,9.51243
sched_tile_1300,setup_slack_ns,0.022158
sched_tile_1300,synth_cells,32005
sched_tile_1300,timed_endpoints,40484
sched_tile_1300,wire_length_um,186592
