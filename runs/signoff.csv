name,figure,value
ame_top,bench_cu_cycles,4586
ame_top,bench_idle_from_ns,4307
ame_top,bench_idle_to_ns,9641
ame_top,bench_load_from_ns,4129
ame_top,bench_load_to_ns,40813
ame_top,bench_partial_from_ns,8215
ame_top,bench_partial_to_ns,40930
ame_top,cell_area_um2,6880.39
ame_top,core_area_um2,34050.3
ame_top,die_area_um2,35661.5
ame_top,excepted_endpoints,1506
ame_top,exceptions,11
ame_top,hold_slack_ns,0.013655
ame_top,max_delays_ns,0.889
ame_top,period_ns,0.889
ame_top,power_mw,39.9627
ame_top,setup_slack_ns,0.121126
ame_top,synth_cells,40373
ame_top,timed_endpoints,29250
ame_top,wire_length_um,340242
ame_top_compact,bench_cu_cycles,4586
ame_top_compact,bench_idle_from_ns,4307
ame_top_compact,bench_idle_to_ns,9641
ame_top_compact,bench_load_from_ns,4129
ame_top_compact,bench_load_to_ns,40813
ame_top_compact,bench_partial_from_ns,8215
ame_top_compact,bench_partial_to_ns,40930
ame_top_compact,cell_area_um2,6782.79
ame_top_compact,core_area_um2,28874.9
ame_top_compact,die_area_um2,30360.4
ame_top_compact,excepted_endpoints,1506
ame_top_compact,exceptions,11
ame_top_compact,hold_slack_ns,0.01406
ame_top_compact,max_delays_ns,0.889
ame_top_compact,period_ns,0.889
ame_top_compact,power_mw,39.9163
ame_top_compact,setup_slack_ns,0.033634
ame_top_compact,synth_cells,40373
ame_top_compact,timed_endpoints,29250
ame_top_compact,wire_length_um,327945
ame_top_g125,bench_cu_cycles,4586
ame_top_g125,bench_idle_from_ns,3876
ame_top_g125,bench_idle_to_ns,8676
ame_top_g125,bench_load_from_ns,3715
ame_top_g125,bench_load_to_ns,36727
ame_top_g125,bench_partial_from_ns,7393
ame_top_g125,bench_partial_to_ns,36833
ame_top_g125,cell_area_um2,6880.39
ame_top_g125,core_area_um2,34050.3
ame_top_g125,die_area_um2,35661.5
ame_top_g125,excepted_endpoints,1506
ame_top_g125,exceptions,11
ame_top_g125,hold_slack_ns,0.013655
ame_top_g125,max_delays_ns,0.8
ame_top_g125,period_ns,0.8
ame_top_g125,power_mw,42.3564
ame_top_g125,setup_slack_ns,0.032126
ame_top_g125,synth_cells,40373
ame_top_g125,timed_endpoints,29250
ame_top_g125,wire_length_um,340242
ame_top_g125_rehearsal,bench_cu_cycles,4586
ame_top_g125_rehearsal,bench_idle_from_ns,3876
ame_top_g125_rehearsal,bench_idle_to_ns,8676
ame_top_g125_rehearsal,bench_load_from_ns,3715
ame_top_g125_rehearsal,bench_load_to_ns,36727
ame_top_g125_rehearsal,bench_partial_from_ns,7393
ame_top_g125_rehearsal,bench_partial_to_ns,36833
ame_top_g125_rehearsal,cell_area_um2,6919.87
ame_top_g125_rehearsal,core_area_um2,34050.3
ame_top_g125_rehearsal,die_area_um2,35661.5
ame_top_g125_rehearsal,excepted_endpoints,1496
ame_top_g125_rehearsal,exceptions,11
ame_top_g125_rehearsal,hold_slack_ns,0.013671
ame_top_g125_rehearsal,max_delays_ns,0.8
ame_top_g125_rehearsal,period_ns,0.8
ame_top_g125_rehearsal,power_mw,42.4238
ame_top_g125_rehearsal,setup_slack_ns,0.031782
ame_top_g125_rehearsal,synth_cells,40512
ame_top_g125_rehearsal,timed_endpoints,29214
ame_top_g125_rehearsal,wire_length_um,347119
ame_top_rehearsal,bench_cu_cycles,4586
ame_top_rehearsal,bench_idle_from_ns,4307
ame_top_rehearsal,bench_idle_to_ns,9641
ame_top_rehearsal,bench_load_from_ns,4129
ame_top_rehearsal,bench_load_to_ns,40813
ame_top_rehearsal,bench_partial_from_ns,8215
ame_top_rehearsal,bench_partial_to_ns,40930
ame_top_rehearsal,cell_area_um2,6919.87
ame_top_rehearsal,core_area_um2,34050.3
ame_top_rehearsal,die_area_um2,35661.5
ame_top_rehearsal,excepted_endpoints,1496
ame_top_rehearsal,exceptions,11
ame_top_rehearsal,hold_slack_ns,0.013671
ame_top_rehearsal,max_delays_ns,0.889
ame_top_rehearsal,period_ns,0.889
ame_top_rehearsal,power_mw,40.0237
ame_top_rehearsal,setup_slack_ns,0.120782
ame_top_rehearsal,synth_cells,40512
ame_top_rehearsal,timed_endpoints,29214
ame_top_rehearsal,wire_length_um,347119
ame_top_wide,bench_cu_cycles,4586
ame_top_wide,bench_idle_from_ns,4307
ame_top_wide,bench_idle_to_ns,9641
ame_top_wide,bench_load_from_ns,4129
ame_top_wide,bench_load_to_ns,40813
ame_top_wide,bench_partial_from_ns,8215
ame_top_wide,bench_partial_to_ns,40930
ame_top_wide,cell_area_um2,6870.82
ame_top_wide,core_area_um2,34050.3
ame_top_wide,die_area_um2,35661.5
ame_top_wide,excepted_endpoints,1506
ame_top_wide,exceptions,11
ame_top_wide,hold_slack_ns,0.013651
ame_top_wide,max_delays_ns,0.889
ame_top_wide,period_ns,0.889
ame_top_wide,power_mw,37.9197
ame_top_wide,setup_slack_ns,0.034607
ame_top_wide,synth_cells,40664
ame_top_wide,timed_endpoints,29210
ame_top_wide,wire_length_um,326755
