name,figure,value
clid,bench_idle_begin_ns,324
clid,bench_idle_cycles,2000
clid,bench_idle_end_ns,2100
clid,bench_sustained_begin_ns,371
clid,bench_sustained_end_ns,12006
clid,bench_sustained_mrev_s,1125
clid,bench_weight_latency_cycles,18
clid,cell_area_um2,7217.04
clid,core_area_um2,21625.3
clid,die_area_um2,22274.5
clid,die_aspect,1.39983
clid,excepted_endpoints,22048
clid,exceptions,9
clid,hold_slack_ns,0.004566
clid,max_delays_ns,8.3888
clid,period_ns,0.8888
clid,power_mw,77.0735
clid,setup_slack_ns,0.035114
clid,synth_cells,40663
clid,timed_endpoints,52626
clid,wire_length_um,339734
clid_1250,bench_idle_begin_ns,302
clid_1250,bench_idle_cycles,2000
clid_1250,bench_idle_end_ns,1901
clid_1250,bench_sustained_begin_ns,340
clid_1250,bench_sustained_end_ns,10822
clid_1250,bench_sustained_mrev_s,1250
clid_1250,bench_weight_latency_cycles,18
clid_1250,cell_area_um2,7394.28
clid_1250,core_area_um2,21625.3
clid_1250,die_area_um2,22274.5
clid_1250,die_aspect,1.39983
clid_1250,excepted_endpoints,22048
clid_1250,exceptions,9
clid_1250,hold_slack_ns,0.005875
clid_1250,max_delays_ns,8.3
clid_1250,period_ns,0.8
clid_1250,power_mw,86.1555
clid_1250,setup_slack_ns,0.007325
clid_1250,synth_cells,41739
clid_1250,timed_endpoints,52626
clid_1250,wire_length_um,346704
clid_eco1,bench_idle_begin_ns,324
clid_eco1,bench_idle_cycles,2000
clid_eco1,bench_idle_end_ns,2100
clid_eco1,bench_sustained_begin_ns,371
clid_eco1,bench_sustained_end_ns,12006
clid_eco1,bench_sustained_mrev_s,1125
clid_eco1,bench_weight_latency_cycles,18
clid_eco1,cell_area_um2,7217.04
clid_eco1,core_area_um2,21625.3
clid_eco1,die_area_um2,22274.5
clid_eco1,die_aspect,1.39983
clid_eco1,excepted_endpoints,22048
clid_eco1,exceptions,9
clid_eco1,hold_slack_ns,0.004293
clid_eco1,max_delays_ns,8.3888
clid_eco1,period_ns,0.8888
clid_eco1,power_mw,77.075
clid_eco1,setup_slack_ns,0.035023
clid_eco1,synth_cells,40358
clid_eco1,timed_endpoints,52626
clid_eco1,wire_length_um,340353
clid_wide,bench_idle_begin_ns,324
clid_wide,bench_idle_cycles,2000
clid_wide,bench_idle_end_ns,2100
clid_wide,bench_sustained_begin_ns,371
clid_wide,bench_sustained_end_ns,12006
clid_wide,bench_sustained_mrev_s,1125
clid_wide,bench_weight_latency_cycles,18
clid_wide,cell_area_um2,7184.76
clid_wide,core_area_um2,21528.7
clid_wide,die_area_um2,22176.5
clid_wide,die_aspect,1.40086
clid_wide,excepted_endpoints,22048
clid_wide,exceptions,9
clid_wide,hold_slack_ns,0.005404
clid_wide,max_delays_ns,8.3888
clid_wide,period_ns,0.8888
clid_wide,power_mw,75.9043
clid_wide,setup_slack_ns,0.037598
clid_wide,synth_cells,40358
clid_wide,timed_endpoints,52626
clid_wide,wire_length_um,335490
