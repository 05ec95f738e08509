name,figure,value
bloom_bank,bench_bank_probes_per_cycle,1
bloom_bank,cell_area_um2,2198.75
bloom_bank,core_area_um2,9927.49
bloom_bank,die_area_um2,10364.1
bloom_bank,excepted_endpoints,0
bloom_bank,exceptions,2
bloom_bank,hold_slack_ns,0.014611
bloom_bank,period_ns,0.941
bloom_bank,power_mw,57.9577
bloom_bank,setup_slack_ns,0.016695
bloom_bank,synth_cells,8493
bloom_bank,timed_endpoints,16438
bloom_bank,wire_length_um,137530
bloom_bank_compact,bench_bank_probes_per_cycle,1
bloom_bank_compact,cell_area_um2,2205.53
bloom_bank_compact,core_area_um2,9931.01
bloom_bank_compact,die_area_um2,10366.8
bloom_bank_compact,excepted_endpoints,0
bloom_bank_compact,exceptions,2
bloom_bank_compact,hold_slack_ns,0.014327
bloom_bank_compact,period_ns,0.941
bloom_bank_compact,power_mw,57.9944
bloom_bank_compact,setup_slack_ns,0.005453
bloom_bank_compact,synth_cells,8493
bloom_bank_compact,timed_endpoints,16438
bloom_bank_compact,wire_length_um,140039
classifier,bench_cycles_per_packet,3.524
classifier,bench_matches_cycles_per_packet,20.654
classifier,bench_peak_cycles_per_packet,2
classifier,cell_area_um2,6980.79
classifier,core_area_um2,241394
classifier,die_area_um2,241394
classifier,excepted_endpoints,1142
classifier,exceptions,10
classifier,hold_slack_ns,0.008811
classifier,max_delays_ns,32.823
classifier,period_ns,0.941
classifier,power_mw,592.797
classifier,setup_slack_ns,0.040125
classifier,synth_cells,25949
classifier,timed_endpoints,40469
classifier,wire_length_um,1.01816e+06
classifier_compact,bench_cycles_per_packet,3.524
classifier_compact,bench_false_positive_permille,10.35
classifier_compact,bench_matches_cycles_per_packet,20.654
classifier_compact,bench_peak_cycles_per_packet,2
classifier_compact,cell_area_um2,7087.02
classifier_compact,core_area_um2,208472
classifier_compact,die_area_um2,208472
classifier_compact,excepted_endpoints,1288
classifier_compact,exceptions,10
classifier_compact,hold_slack_ns,0.0059
classifier_compact,max_delays_ns,32.823
classifier_compact,period_ns,0.941
classifier_compact,power_mw,594.391
classifier_compact,setup_slack_ns,0.043125
classifier_compact,synth_cells,26705
classifier_compact,timed_endpoints,41561
classifier_compact,wire_length_um,996945
classifier_stats,bench_cycles_per_packet,3.524
classifier_stats,bench_false_positive_permille,10.35
classifier_stats,bench_matches_cycles_per_packet,20.654
classifier_stats,bench_peak_cycles_per_packet,2
classifier_stats,cell_area_um2,7197.15
classifier_stats,core_area_um2,241394
classifier_stats,die_area_um2,241394
classifier_stats,excepted_endpoints,1282
classifier_stats,exceptions,10
classifier_stats,hold_slack_ns,0.009287
classifier_stats,max_delays_ns,32.823
classifier_stats,period_ns,0.941
classifier_stats,power_mw,593.258
classifier_stats,setup_slack_ns,0.041348
classifier_stats,synth_cells,26711
classifier_stats,timed_endpoints,41541
classifier_stats,wire_length_um,1.06589e+06
