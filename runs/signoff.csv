name,figure,value
kvu_engine,bench_get_hit_latency_cycles,10
kvu_engine,bench_header_read_latency_cycles,9
kvu_engine,bench_lookups_per_kcycle,1000
kvu_engine,bench_mixed_lookups_per_kcycle,551.6
kvu_engine,bench_mixed_updates_per_kcycle,62.4
kvu_engine,bench_updates_per_kcycle,134.7
kvu_engine,cell_area_um2,21141.1
kvu_engine,core_area_um2,53173.8
kvu_engine,die_area_um2,54195.6
kvu_engine,excepted_endpoints,892
kvu_engine,exceptions,18
kvu_engine,hold_slack_ns,0.008596
kvu_engine,max_delays_ns,11.25
kvu_engine,period_ns,1.25
kvu_engine,power_mw,97.5284
kvu_engine,setup_slack_ns,0.084637
kvu_engine,synth_cells,106548
kvu_engine,timed_endpoints,131364
kvu_engine,wire_length_um,1.34648e+06
kvu_engine-compact,bench_get_hit_latency_cycles,10
kvu_engine-compact,bench_header_read_latency_cycles,9
kvu_engine-compact,bench_lookups_per_kcycle,1000
kvu_engine-compact,bench_mixed_lookups_per_kcycle,534.1
kvu_engine-compact,bench_mixed_updates_per_kcycle,61.2
kvu_engine-compact,bench_updates_per_kcycle,134.7
kvu_engine-compact,cell_area_um2,17660.8
kvu_engine-compact,core_area_um2,47248.5
kvu_engine-compact,die_area_um2,48212
kvu_engine-compact,excepted_endpoints,892
kvu_engine-compact,exceptions,18
kvu_engine-compact,hold_slack_ns,0.009597
kvu_engine-compact,max_delays_ns,11.25
kvu_engine-compact,period_ns,1.25
kvu_engine-compact,power_mw,95.6797
kvu_engine-compact,setup_slack_ns,0.050142
kvu_engine-compact,synth_cells,89358
kvu_engine-compact,timed_endpoints,110816
kvu_engine-compact,wire_length_um,1.18481e+06
kvu_engine-eco,bench_get_hit_latency_cycles,10
kvu_engine-eco,bench_header_read_latency_cycles,9
kvu_engine-eco,bench_lookups_per_kcycle,1000
kvu_engine-eco,bench_mixed_lookups_per_kcycle,551.6
kvu_engine-eco,bench_mixed_updates_per_kcycle,62.4
kvu_engine-eco,bench_updates_per_kcycle,134.7
kvu_engine-eco,cell_area_um2,21182.2
kvu_engine-eco,core_area_um2,53173.8
kvu_engine-eco,die_area_um2,54195.6
kvu_engine-eco,excepted_endpoints,892
kvu_engine-eco,exceptions,18
kvu_engine-eco,hold_slack_ns,0.010634
kvu_engine-eco,max_delays_ns,11.25
kvu_engine-eco,period_ns,1.25
kvu_engine-eco,power_mw,97.7385
kvu_engine-eco,setup_slack_ns,0.061001
kvu_engine-eco,synth_cells,128151
kvu_engine-eco,timed_endpoints,131364
kvu_engine-eco,wire_length_um,1.34757e+06
kvu_engine-recovery,bench_get_hit_latency_cycles,10
kvu_engine-recovery,bench_header_read_latency_cycles,9
kvu_engine-recovery,bench_lookups_per_kcycle,1000
kvu_engine-recovery,bench_mixed_lookups_per_kcycle,534.1
kvu_engine-recovery,bench_mixed_updates_per_kcycle,61.2
kvu_engine-recovery,bench_updates_per_kcycle,134.7
kvu_engine-recovery,cell_area_um2,17494
kvu_engine-recovery,core_area_um2,47248.5
kvu_engine-recovery,die_area_um2,48212
kvu_engine-recovery,excepted_endpoints,892
kvu_engine-recovery,exceptions,18
kvu_engine-recovery,hold_slack_ns,0.00385
kvu_engine-recovery,max_delays_ns,11.25
kvu_engine-recovery,period_ns,1.25
kvu_engine-recovery,power_mw,95.8669
kvu_engine-recovery,setup_slack_ns,0.080078
kvu_engine-recovery,synth_cells,89358
kvu_engine-recovery,timed_endpoints,110816
kvu_engine-recovery,wire_length_um,1.23025e+06
kvu_engine-spares,bench_get_hit_latency_cycles,10
kvu_engine-spares,bench_header_read_latency_cycles,9
kvu_engine-spares,bench_lookups_per_kcycle,1000
kvu_engine-spares,bench_mixed_lookups_per_kcycle,530.4
kvu_engine-spares,bench_mixed_updates_per_kcycle,60.8
kvu_engine-spares,bench_updates_per_kcycle,134.7
kvu_engine-spares,cell_area_um2,20252.3
kvu_engine-spares,core_area_um2,50761.7
kvu_engine-spares,die_area_um2,51760.2
kvu_engine-spares,excepted_endpoints,892
kvu_engine-spares,exceptions,18
kvu_engine-spares,hold_slack_ns,0.006102
kvu_engine-spares,max_delays_ns,11.25
kvu_engine-spares,period_ns,1.25
kvu_engine-spares,power_mw,96.5665
kvu_engine-spares,setup_slack_ns,0.060277
kvu_engine-spares,synth_cells,96985
kvu_engine-spares,timed_endpoints,130356
kvu_engine-spares,wire_length_um,1.27465e+06
