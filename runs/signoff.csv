name,figure,value
rel_slice,bench_bist_fault_groups,5
rel_slice,bench_bist_fault_memories,13
rel_slice,bench_conflict_cycles_five_in_turn,1178
rel_slice,bench_conflict_cycles_six_in_turn,790
rel_slice,bench_cycles,8801
rel_slice,bench_done_latency,2
rel_slice,bench_exact_clear_latency,7
rel_slice,bench_report_only_rpt_per_kcycle,999
rel_slice,bench_rpt_per_kcycle,999
rel_slice,bench_sustained_end_ns,10990
rel_slice,bench_sustained_start_ns,5805
rel_slice,bench_wb_per_kcycle,993
rel_slice,bench_wb_per_kcycle_one_sector,1000
rel_slice,cell_area_um2,4705.65
rel_slice,core_area_um2,21364.7
rel_slice,die_area_um2,22721.5
rel_slice,excepted_endpoints,0
rel_slice,exceptions,12
rel_slice,hold_slack_ns,0.012968
rel_slice,period_ns,1.25
rel_slice,power_mw,47.9358
rel_slice,setup_slack_ns,0.031715
rel_slice,synth_cells,26066
rel_slice,timed_endpoints,49799
rel_slice,wire_length_um,215110
rel_top,bench_cycles,9073
rel_top,bench_rpt_per_kcycle,999
rel_top,bench_sustained_end_ns,11030
rel_top,bench_sustained_start_ns,5869
rel_top,bench_wb_per_kcycle,991
rel_top,cell_area_um2,2157.23
rel_top,core_area_um2,212793
rel_top,die_area_um2,220750
rel_top,excepted_endpoints,20
rel_top,exceptions,11
rel_top,hold_slack_ns,0.001136
rel_top,max_delays_ns,1.25
rel_top,period_ns,1.25
rel_top,power_mw,389.272
rel_top,setup_slack_ns,0
rel_top,synth_cells,7049
rel_top,timed_endpoints,41288
rel_top,wire_length_um,244192
