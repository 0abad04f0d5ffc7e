name,figure,value
sdu_bank,bench_cycles,21980
sdu_bank,bench_dispatch_rate_milli,1000
sdu_bank,bench_fire_latency_cycles,17
sdu_bank,bench_update_rate_milli,1000
sdu_bank,cell_area_um2,3299.66
sdu_bank,core_area_um2,7759.83
sdu_bank,die_area_um2,8556.71
sdu_bank,excepted_endpoints,0
sdu_bank,exceptions,2
sdu_bank,hold_slack_ns,0.006227
sdu_bank,period_ns,1.176
sdu_bank,power_mw,31.8884
sdu_bank,setup_slack_ns,0.044037
sdu_bank,synth_cells,17467
sdu_bank,timed_endpoints,17258
sdu_bank,wire_length_um,145433
sdu_bank_900,bench_cycles,22686
sdu_bank_900,bench_dispatch_rate_milli,1000
sdu_bank_900,bench_fire_latency_cycles,17
sdu_bank_900,bench_update_rate_milli,1000
sdu_bank_900,cell_area_um2,3312.52
sdu_bank_900,core_area_um2,7759.83
sdu_bank_900,die_area_um2,8556.71
sdu_bank_900,excepted_endpoints,0
sdu_bank_900,exceptions,2
sdu_bank_900,hold_slack_ns,0.007968
sdu_bank_900,period_ns,1.111
sdu_bank_900,power_mw,33.2418
sdu_bank_900,setup_slack_ns,0.011446
sdu_bank_900,synth_cells,17384
sdu_bank_900,timed_endpoints,17274
sdu_bank_900,wire_length_um,147212
sdu_bank_eco,bench_cycles,21980
sdu_bank_eco,bench_dispatch_rate_milli,1000
sdu_bank_eco,bench_fire_latency_cycles,17
sdu_bank_eco,bench_update_rate_milli,1000
sdu_bank_eco,cell_area_um2,3299.66
sdu_bank_eco,core_area_um2,7759.83
sdu_bank_eco,die_area_um2,8556.71
sdu_bank_eco,excepted_endpoints,0
sdu_bank_eco,exceptions,2
sdu_bank_eco,hold_slack_ns,0.006226
sdu_bank_eco,period_ns,1.176
sdu_bank_eco,power_mw,31.8899
sdu_bank_eco,setup_slack_ns,0.044037
sdu_bank_eco,synth_cells,17384
sdu_bank_eco,timed_endpoints,17274
sdu_bank_eco,wire_length_um,146038
sdu_top,bench_cycles,21980
sdu_top,bench_dispatch_rate_milli,1000
sdu_top,bench_fire_latency_cycles,17
sdu_top,bench_update_rate_milli,1000
sdu_top,cell_area_um2,3244.11
sdu_top,core_area_um2,66134.9
sdu_top,die_area_um2,67303.6
sdu_top,excepted_endpoints,424
sdu_top,exceptions,12
sdu_top,hold_slack_ns,0.005751
sdu_top,max_delays_ns,1.176
sdu_top,period_ns,1.176
sdu_top,power_mw,185.462
sdu_top,setup_slack_ns,0.035662
sdu_top,synth_cells,15739
sdu_top,timed_endpoints,19932
sdu_top,wire_length_um,382420
sdu_top_900,bench_cycles,22686
sdu_top_900,bench_dispatch_rate_milli,1000
sdu_top_900,bench_fire_latency_cycles,17
sdu_top_900,bench_update_rate_milli,1000
sdu_top_900,cell_area_um2,3092.04
sdu_top_900,core_area_um2,66134.9
sdu_top_900,die_area_um2,67303.6
sdu_top_900,excepted_endpoints,424
sdu_top_900,exceptions,12
sdu_top_900,hold_slack_ns,0.00684
sdu_top_900,max_delays_ns,1.111
sdu_top_900,period_ns,1.111
sdu_top_900,power_mw,192.685
sdu_top_900,setup_slack_ns,0.07808
sdu_top_900,synth_cells,15739
sdu_top_900,timed_endpoints,19932
sdu_top_900,wire_length_um,304920
sdu_top_eco,bench_cycles,21980
sdu_top_eco,bench_dispatch_rate_milli,1000
sdu_top_eco,bench_fire_latency_cycles,17
sdu_top_eco,bench_update_rate_milli,1000
sdu_top_eco,cell_area_um2,3244.11
sdu_top_eco,core_area_um2,66134.9
sdu_top_eco,die_area_um2,67303.6
sdu_top_eco,excepted_endpoints,424
sdu_top_eco,exceptions,12
sdu_top_eco,hold_slack_ns,0.005751
sdu_top_eco,max_delays_ns,1.176
sdu_top_eco,period_ns,1.176
sdu_top_eco,power_mw,185.468
sdu_top_eco,setup_slack_ns,0.035662
sdu_top_eco,synth_cells,15739
sdu_top_eco,timed_endpoints,19932
sdu_top_eco,wire_length_um,382420
