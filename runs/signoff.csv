name,figure,value
kalymnos_sou,bench_bytes_per_kcycle,64000
kalymnos_sou,bench_cycles,2552
kalymnos_sou,cell_area_um2,21495.8
kalymnos_sou,core_area_um2,111564
kalymnos_sou,die_area_um2,114550
kalymnos_sou,excepted_endpoints,336
kalymnos_sou,exceptions,15
kalymnos_sou,hold_slack_ns,0.005337
kalymnos_sou,max_delays_ns,13.611
kalymnos_sou,period_ns,1.111
kalymnos_sou,power_mw,120.438
kalymnos_sou,setup_slack_ns,0.030327
kalymnos_sou,synth_cells,92762
kalymnos_sou,timed_endpoints,127270
kalymnos_sou,wire_length_um,2.06062e+06
kalymnos_sou_eco,bench_bytes_per_kcycle,64000
kalymnos_sou_eco,bench_cycles,2552
kalymnos_sou_eco,cell_area_um2,21525.9
kalymnos_sou_eco,core_area_um2,111564
kalymnos_sou_eco,die_area_um2,114550
kalymnos_sou_eco,eco_instances,261
kalymnos_sou_eco,excepted_endpoints,336
kalymnos_sou_eco,exceptions,15
kalymnos_sou_eco,hold_slack_ns,0.005337
kalymnos_sou_eco,max_delays_ns,13.611
kalymnos_sou_eco,period_ns,1.111
kalymnos_sou_eco,power_mw,120.476
kalymnos_sou_eco,setup_slack_ns,0.025122
kalymnos_sou_eco,synth_cells,92131
kalymnos_sou_eco,timed_endpoints,127278
kalymnos_sou_eco,wire_length_um,2.0668e+06
