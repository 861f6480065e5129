name,figure,value
egress_partition,bench_egress_beats_per_kcycle,1000
egress_partition,bench_first_beat_latency_cycles,7
egress_partition,bench_marker_placement_errors,0
egress_partition,cell_area_um2,4417.05
egress_partition,core_area_um2,12737.4
egress_partition,die_area_um2,13043.3
egress_partition,excepted_endpoints,0
egress_partition,exceptions,1
egress_partition,hold_slack_ns,-0.006036
egress_partition,period_ns,0.909
egress_partition,power_mw,121.137
egress_partition,setup_slack_ns,-0.019587
egress_partition,synth_cells,28593
egress_partition,timed_endpoints,25234
egress_partition,wire_length_um,282175
egress_repacker,bench_egress_beats_per_kcycle,1000
egress_repacker,bench_first_beat_latency_cycles,7
egress_repacker,bench_marker_placement_errors,0
egress_repacker,cell_area_um2,4873.04
egress_repacker,core_area_um2,129991
egress_repacker,die_area_um2,134251
egress_repacker,excepted_endpoints,444
egress_repacker,exceptions,21
egress_repacker,hold_slack_ns,0.002747
egress_repacker,max_delays_ns,0.909
egress_repacker,period_ns,0.909
egress_repacker,power_mw,977.933
egress_repacker,setup_slack_ns,0.003468
egress_repacker,synth_cells,28448
egress_repacker,timed_endpoints,34007
egress_repacker,wire_length_um,285684
