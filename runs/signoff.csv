name,figure,value
suriname_tm,bench_cycles,14032
suriname_tm,bench_dequeue_cells_per_cycle,1
suriname_tm,bench_enqueue_cells_per_cycle,1
suriname_tm,bench_slot_latency_cycles,7
suriname_tm,bench_slot_latency_spread_cycles,0
suriname_tm,bench_sustained_from_ns,3297
suriname_tm,bench_sustained_to_ns,6628.2
suriname_tm,cell_area_um2,12590.9
suriname_tm,core_area_um2,57388.3
suriname_tm,die_area_um2,58975.5
suriname_tm,excepted_endpoints,18090
suriname_tm,exceptions,24
suriname_tm,hold_slack_ns,0.00356
suriname_tm,max_delays_ns,10.833
suriname_tm,period_ns,0.833
suriname_tm,power_mw,162.203
suriname_tm,setup_slack_ns,0.008534
suriname_tm,synth_cells,67380
suriname_tm,timed_endpoints,68908
suriname_tm,wire_length_um,1.06993e+06
suriname_tm_eco,bench_cycles,14058
suriname_tm_eco,bench_dequeue_cells_per_cycle,1
suriname_tm_eco,bench_enqueue_cells_per_cycle,1
suriname_tm_eco,bench_slot_latency_cycles,7
suriname_tm_eco,bench_slot_latency_spread_cycles,0
suriname_tm_eco,bench_sustained_from_ns,3297
suriname_tm_eco,bench_sustained_to_ns,6628.2
suriname_tm_eco,cell_area_um2,12857.6
suriname_tm_eco,core_area_um2,57388.3
suriname_tm_eco,die_area_um2,58975.5
suriname_tm_eco,excepted_endpoints,18436
suriname_tm_eco,exceptions,24
suriname_tm_eco,hold_slack_ns,0.003742
suriname_tm_eco,max_delays_ns,10.833
suriname_tm_eco,period_ns,0.833
suriname_tm_eco,power_mw,162.45
suriname_tm_eco,setup_slack_ns,-0.076803
suriname_tm_eco,synth_cells,67601
suriname_tm_eco,timed_endpoints,69801
suriname_tm_eco,wire_length_um,1.10769e+06
