name,figure,value
lepus_lap,bench_agu_checks_per_100_cycles,400
lepus_lap,bench_agu_latency_cycles,2
lepus_lap,bench_alloc_to_probe_cycles,7
lepus_lap,bench_cycles,1212
lepus_lap,bench_hits_per_100_cycles,200
lepus_lap,bench_idle_from_ns,237
lepus_lap,bench_idle_to_ns,1903
lepus_lap,bench_lookups_per_100_cycles,400
lepus_lap,bench_probes_per_100_cycles,200
lepus_lap,bench_train_drops_per_100_trainings,0
lepus_lap,bench_workload_from_ns,581
lepus_lap,bench_workload_to_ns,1590
lepus_lap,cell_area_um2,16413.8
lepus_lap,core_area_um2,52047.6
lepus_lap,die_area_um2,54092
lepus_lap,die_aspect,1.58596
lepus_lap,excepted_endpoints,4182
lepus_lap,exceptions,10
lepus_lap,hold_slack_ns,0.005595
lepus_lap,max_delays_ns,12.499
lepus_lap,period_ns,0.833
lepus_lap,power_mw,226.208
lepus_lap,setup_slack_ns,0.008293
lepus_lap,synth_cells,91213
lepus_lap,timed_endpoints,75016
lepus_lap,wire_length_um,1.65706e+06
lepus_lap_eco,bench_agu_checks_per_100_cycles,400
lepus_lap_eco,bench_agu_latency_cycles,2
lepus_lap_eco,bench_alloc_to_probe_cycles,7
lepus_lap_eco,bench_cycles,1212
lepus_lap_eco,bench_hits_per_100_cycles,200
lepus_lap_eco,bench_idle_from_ns,237
lepus_lap_eco,bench_idle_to_ns,1903
lepus_lap_eco,bench_lookups_per_100_cycles,400
lepus_lap_eco,bench_probes_per_100_cycles,200
lepus_lap_eco,bench_train_drops_per_100_trainings,0
lepus_lap_eco,bench_workload_from_ns,581
lepus_lap_eco,bench_workload_to_ns,1590
lepus_lap_eco,cell_area_um2,16586.3
lepus_lap_eco,core_area_um2,52047.6
lepus_lap_eco,die_area_um2,54092
lepus_lap_eco,die_aspect,1.58596
lepus_lap_eco,eco_changed_cells_pct,2.10134
lepus_lap_eco,excepted_endpoints,4182
lepus_lap_eco,exceptions,10
lepus_lap_eco,hold_slack_ns,0.003909
lepus_lap_eco,max_delays_ns,12.499
lepus_lap_eco,period_ns,0.833
lepus_lap_eco,power_mw,226.664
lepus_lap_eco,setup_slack_ns,0.012293
lepus_lap_eco,synth_cells,91880
lepus_lap_eco,timed_endpoints,75112
lepus_lap_eco,wire_length_um,1.67277e+06
