name,figure,value
suriname_tm,bench_cycles,14032
suriname_tm,bench_dequeue_cells_per_cycle,1
suriname_tm,bench_enqueue_cells_per_cycle,1
suriname_tm,bench_slot_latency_cycles,7
suriname_tm,bench_slot_latency_spread_cycles,0
suriname_tm,bench_sustained_from_ns,3297
suriname_tm,bench_sustained_to_ns,6628.2
suriname_tm,cell_area_um2,12388.5
suriname_tm,core_area_um2,57388.3
suriname_tm,die_area_um2,58975.5
suriname_tm,excepted_endpoints,18068
suriname_tm,exceptions,24
suriname_tm,hold_slack_ns,0.006131
suriname_tm,max_delays_ns,10.833
suriname_tm,period_ns,0.833
suriname_tm,power_mw,162.801
suriname_tm,setup_slack_ns,0.02525
suriname_tm,synth_cells,65324
suriname_tm,timed_endpoints,68820
suriname_tm,wire_length_um,1.02688e+06
