name,figure,value
bpu_bank,bench_cycles,9049
bpu_bank,bench_trained_per_kcycle_busy,886.4
bpu_bank,bench_trained_per_kcycle_idle,1856.5
bpu_bank,bench_trained_per_kcycle_loop,1000.4
bpu_bank,bench_trained_per_kcycle_loop_entry,998.7
bpu_bank,cell_area_um2,3226.36
bpu_bank,core_area_um2,13105.7
bpu_bank,die_area_um2,13604.9
bpu_bank,excepted_endpoints,0
bpu_bank,exceptions,1
bpu_bank,hold_slack_ns,0.006863
bpu_bank,period_ns,1.25
bpu_bank,power_mw,56.9367
bpu_bank,setup_slack_ns,0.162576
bpu_bank,synth_cells,21089
bpu_bank,timed_endpoints,16498
bpu_bank,wire_length_um,153752
bpu_bank-merged,bench_cycles,9049
bpu_bank-merged,bench_trained_per_kcycle_busy,1132.7
bpu_bank-merged,bench_trained_per_kcycle_idle,1996
bpu_bank-merged,bench_trained_per_kcycle_loop,1937.8
bpu_bank-merged,bench_trained_per_kcycle_loop_entry,1932.5
bpu_bank-merged,cell_area_um2,5452.42
bpu_bank-merged,core_area_um2,13105.7
bpu_bank-merged,die_area_um2,13604.9
bpu_bank-merged,excepted_endpoints,0
bpu_bank-merged,exceptions,1
bpu_bank-merged,hold_slack_ns,0.011862
bpu_bank-merged,period_ns,1.25
bpu_bank-merged,power_mw,61.0516
bpu_bank-merged,setup_slack_ns,0.037023
bpu_bank-merged,synth_cells,37307
bpu_bank-merged,timed_endpoints,22265
bpu_bank-merged,wire_length_um,242282
bpu_index,bench_cycles,9049
bpu_index,bench_trained_per_kcycle_busy,886.4
bpu_index,bench_trained_per_kcycle_idle,1856.5
bpu_index,bench_trained_per_kcycle_loop,1000.4
bpu_index,bench_trained_per_kcycle_loop_entry,998.7
bpu_index,cell_area_um2,2016.25
bpu_index,core_area_um2,6463.96
bpu_index,die_area_um2,6823.44
bpu_index,excepted_endpoints,0
bpu_index,exceptions,1
bpu_index,hold_slack_ns,0.006812
bpu_index,period_ns,1.25
bpu_index,power_mw,41.9644
bpu_index,setup_slack_ns,0.053998
bpu_index,synth_cells,10844
bpu_index,timed_endpoints,12376
bpu_index,wire_length_um,99269.1
bpu_top,bench_cycles,9049
bpu_top,bench_trained_per_kcycle_busy,886.4
bpu_top,bench_trained_per_kcycle_idle,1856.5
bpu_top,bench_trained_per_kcycle_loop,1000.4
bpu_top,bench_trained_per_kcycle_loop_entry,998.7
bpu_top,cell_area_um2,1706.36
bpu_top,core_area_um2,123593
bpu_top,die_area_um2,125209
bpu_top,excepted_endpoints,324
bpu_top,exceptions,17
bpu_top,hold_slack_ns,0.017515
bpu_top,max_delays_ns,1.25
bpu_top,period_ns,1.25
bpu_top,power_mw,276.011
bpu_top,setup_slack_ns,0.116932
bpu_top,synth_cells,5197
bpu_top,timed_endpoints,15462
bpu_top,wire_length_um,278106
bpu_top-merged,bench_cycles,9049
bpu_top-merged,bench_trained_per_kcycle_busy,1132.7
bpu_top-merged,bench_trained_per_kcycle_idle,1996
bpu_top-merged,bench_trained_per_kcycle_loop,1937.8
bpu_top-merged,bench_trained_per_kcycle_loop_entry,1932.5
bpu_top-merged,cell_area_um2,1720.6
bpu_top-merged,core_area_um2,123593
bpu_top-merged,die_area_um2,125209
bpu_top-merged,excepted_endpoints,324
bpu_top-merged,exceptions,17
bpu_top-merged,hold_slack_ns,0.012905
bpu_top-merged,max_delays_ns,1.25
bpu_top-merged,period_ns,1.25
bpu_top-merged,power_mw,292.765
bpu_top-merged,setup_slack_ns,0.093887
bpu_top-merged,synth_cells,5197
bpu_top-merged,timed_endpoints,15462
bpu_top-merged,wire_length_um,278255
