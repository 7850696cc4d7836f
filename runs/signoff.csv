name,figure,value
egress_sched,bench_deq_latency_max,8
egress_sched,bench_equal_rank_wait_max,176
egress_sched,bench_port_mpps_min,600.24
egress_sched,cell_area_um2,2520.31
egress_sched,core_area_um2,110876
egress_sched,die_area_um2,112500
egress_sched,excepted_endpoints,180
egress_sched,exceptions,30
egress_sched,hold_slack_ns,0.006453
egress_sched,max_delays_ns,0.833
egress_sched,period_ns,0.833
egress_sched,power_mw,83.5658
egress_sched,setup_slack_ns,0.063062
egress_sched,synth_cells,7697
egress_sched,timed_endpoints,13678
egress_sched,wire_length_um,298239
egress_sched_eco,bench_deq_latency_max,8
egress_sched_eco,bench_equal_rank_wait_max,176
egress_sched_eco,bench_port_mpps_min,600.24
egress_sched_eco,cell_area_um2,2520.31
egress_sched_eco,core_area_um2,110876
egress_sched_eco,die_area_um2,112500
egress_sched_eco,excepted_endpoints,180
egress_sched_eco,exceptions,30
egress_sched_eco,hold_slack_ns,0.006453
egress_sched_eco,max_delays_ns,0.833
egress_sched_eco,period_ns,0.833
egress_sched_eco,power_mw,83.6378
egress_sched_eco,setup_slack_ns,0.063062
egress_sched_eco,synth_cells,7697
egress_sched_eco,timed_endpoints,13678
egress_sched_eco,wire_length_um,298239
sched_tile,bench_equal_rank_wait_max,2489
sched_tile,bench_tile_mpps_min,600.24
sched_tile,cell_area_um2,6397.05
sched_tile,core_area_um2,9484.23
sched_tile,die_area_um2,9588.74
sched_tile,excepted_endpoints,0
sched_tile,exceptions,2
sched_tile,hold_slack_ns,0.01212
sched_tile,period_ns,0.833
sched_tile,power_mw,8.76219
sched_tile,setup_slack_ns,0.040025
sched_tile,synth_cells,31726
sched_tile,timed_endpoints,40480
sched_tile,wire_length_um,191494
sched_tile_eco,bench_equal_rank_wait_max,2489
sched_tile_eco,bench_tile_mpps_min,600.24
sched_tile_eco,cell_area_um2,6401.2
sched_tile_eco,core_area_um2,9484.23
sched_tile_eco,die_area_um2,9588.74
sched_tile_eco,excepted_endpoints,0
sched_tile_eco,exceptions,2
sched_tile_eco,hold_slack_ns,0.01212
sched_tile_eco,period_ns,0.833
sched_tile_eco,power_mw,8.77118
sched_tile_eco,setup_slack_ns,0.039971
sched_tile_eco,synth_cells,31828
sched_tile_eco,timed_endpoints,40484
sched_tile_eco,wire_length_um,192153
