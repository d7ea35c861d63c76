name,figure,value
frangipani_pmu,bench_dump_dropped_records,80
frangipani_pmu,bench_event_latency_cycles,9
frangipani_pmu,bench_records_per_kcycle,8000
frangipani_pmu,cell_area_um2,8822.78
frangipani_pmu,core_area_um2,40519.8
frangipani_pmu,die_area_um2,42462.6
frangipani_pmu,excepted_endpoints,26154
frangipani_pmu,exceptions,10
frangipani_pmu,hold_slack_ns,0.015465
frangipani_pmu,max_delays_ns,11.176
frangipani_pmu,period_ns,1.176
frangipani_pmu,power_mw,136.642
frangipani_pmu,setup_slack_ns,0.058404
frangipani_pmu,synth_cells,48541
frangipani_pmu,timed_endpoints,50955
frangipani_pmu,wire_length_um,570384
frangipani_pmu_1ghz,bench_dump_dropped_records,80
frangipani_pmu_1ghz,bench_event_latency_cycles,9
frangipani_pmu_1ghz,bench_records_per_kcycle,8000
frangipani_pmu_1ghz,cell_area_um2,9231.41
frangipani_pmu_1ghz,core_area_um2,40519.8
frangipani_pmu_1ghz,die_area_um2,42462.6
frangipani_pmu_1ghz,excepted_endpoints,26154
frangipani_pmu_1ghz,exceptions,10
frangipani_pmu_1ghz,hold_slack_ns,0.016069
frangipani_pmu_1ghz,max_delays_ns,11
frangipani_pmu_1ghz,period_ns,1
frangipani_pmu_1ghz,power_mw,160.433
frangipani_pmu_1ghz,setup_slack_ns,0.042312
frangipani_pmu_1ghz,synth_cells,50376
frangipani_pmu_1ghz,timed_endpoints,51045
frangipani_pmu_1ghz,wire_length_um,575901
frangipani_pmu_1ghz_eco,bench_dump_dropped_records,80
frangipani_pmu_1ghz_eco,bench_event_latency_cycles,9
frangipani_pmu_1ghz_eco,bench_records_per_kcycle,8000
frangipani_pmu_1ghz_eco,cell_area_um2,9231.41
frangipani_pmu_1ghz_eco,core_area_um2,40519.8
frangipani_pmu_1ghz_eco,die_area_um2,42462.6
frangipani_pmu_1ghz_eco,eco_cells_changed,0
frangipani_pmu_1ghz_eco,eco_registers_added,4
frangipani_pmu_1ghz_eco,excepted_endpoints,26162
frangipani_pmu_1ghz_eco,exceptions,10
frangipani_pmu_1ghz_eco,hold_slack_ns,0.016065
frangipani_pmu_1ghz_eco,max_delays_ns,11
frangipani_pmu_1ghz_eco,period_ns,1
frangipani_pmu_1ghz_eco,power_mw,160.437
frangipani_pmu_1ghz_eco,setup_slack_ns,0.008216
frangipani_pmu_1ghz_eco,synth_cells,49810
frangipani_pmu_1ghz_eco,timed_endpoints,51053
frangipani_pmu_1ghz_eco,wire_length_um,580995
frangipani_pmu_compact,bench_dump_dropped_records,80
frangipani_pmu_compact,bench_event_latency_cycles,9
frangipani_pmu_compact,bench_records_per_kcycle,8000
frangipani_pmu_compact,cell_area_um2,8944.6
frangipani_pmu_compact,core_area_um2,33231.8
frangipani_pmu_compact,die_area_um2,34997.3
frangipani_pmu_compact,excepted_endpoints,26154
frangipani_pmu_compact,exceptions,10
frangipani_pmu_compact,hold_slack_ns,0.009955
frangipani_pmu_compact,max_delays_ns,11.176
frangipani_pmu_compact,period_ns,1.176
frangipani_pmu_compact,power_mw,136.755
frangipani_pmu_compact,setup_slack_ns,0.083507
frangipani_pmu_compact,synth_cells,48541
frangipani_pmu_compact,timed_endpoints,50955
frangipani_pmu_compact,wire_length_um,637704
frangipani_pmu_compact_eco,bench_dump_dropped_records,80
frangipani_pmu_compact_eco,bench_event_latency_cycles,9
frangipani_pmu_compact_eco,bench_records_per_kcycle,8000
frangipani_pmu_compact_eco,cell_area_um2,8970.29
frangipani_pmu_compact_eco,core_area_um2,33231.8
frangipani_pmu_compact_eco,die_area_um2,34997.3
frangipani_pmu_compact_eco,eco_cells_changed,291
frangipani_pmu_compact_eco,eco_registers_added,4
frangipani_pmu_compact_eco,excepted_endpoints,26162
frangipani_pmu_compact_eco,exceptions,10
frangipani_pmu_compact_eco,hold_slack_ns,0.010067
frangipani_pmu_compact_eco,max_delays_ns,11.176
frangipani_pmu_compact_eco,period_ns,1.176
frangipani_pmu_compact_eco,power_mw,136.765
frangipani_pmu_compact_eco,setup_slack_ns,0.015457
frangipani_pmu_compact_eco,synth_cells,48757
frangipani_pmu_compact_eco,timed_endpoints,50971
frangipani_pmu_compact_eco,wire_length_um,643250
frangipani_pmu_eco,bench_dump_dropped_records,80
frangipani_pmu_eco,bench_event_latency_cycles,9
frangipani_pmu_eco,bench_records_per_kcycle,8000
frangipani_pmu_eco,cell_area_um2,8848.51
frangipani_pmu_eco,core_area_um2,40519.8
frangipani_pmu_eco,die_area_um2,42462.6
frangipani_pmu_eco,eco_cells_changed,290
frangipani_pmu_eco,eco_registers_added,4
frangipani_pmu_eco,excepted_endpoints,26162
frangipani_pmu_eco,exceptions,10
frangipani_pmu_eco,hold_slack_ns,0.0154
frangipani_pmu_eco,max_delays_ns,11.176
frangipani_pmu_eco,period_ns,1.176
frangipani_pmu_eco,power_mw,136.651
frangipani_pmu_eco,setup_slack_ns,0.058457
frangipani_pmu_eco,synth_cells,48757
frangipani_pmu_eco,timed_endpoints,50971
frangipani_pmu_eco,wire_length_um,574028
frangipani_pmu_sram32,bench_dump_dropped_records,80
frangipani_pmu_sram32,bench_event_latency_cycles,9
frangipani_pmu_sram32,bench_records_per_kcycle,8000
frangipani_pmu_sram32,cell_area_um2,8987.02
frangipani_pmu_sram32,core_area_um2,40519.8
frangipani_pmu_sram32,die_area_um2,42462.6
frangipani_pmu_sram32,excepted_endpoints,26154
frangipani_pmu_sram32,exceptions,10
frangipani_pmu_sram32,hold_slack_ns,0.017607
frangipani_pmu_sram32,max_delays_ns,11.176
frangipani_pmu_sram32,period_ns,1.176
frangipani_pmu_sram32,power_mw,176.129
frangipani_pmu_sram32,setup_slack_ns,0.061345
frangipani_pmu_sram32,synth_cells,48453
frangipani_pmu_sram32,timed_endpoints,51259
frangipani_pmu_sram32,wire_length_um,673572
frangipani_pmu_sram32_eco,bench_dump_dropped_records,80
frangipani_pmu_sram32_eco,bench_event_latency_cycles,9
frangipani_pmu_sram32_eco,bench_records_per_kcycle,8000
frangipani_pmu_sram32_eco,cell_area_um2,9014.7
frangipani_pmu_sram32_eco,core_area_um2,40519.8
frangipani_pmu_sram32_eco,die_area_um2,42462.6
frangipani_pmu_sram32_eco,eco_cells_changed,295
frangipani_pmu_sram32_eco,eco_registers_added,4
frangipani_pmu_sram32_eco,excepted_endpoints,26162
frangipani_pmu_sram32_eco,exceptions,10
frangipani_pmu_sram32_eco,hold_slack_ns,0.017607
frangipani_pmu_sram32_eco,max_delays_ns,11.176
frangipani_pmu_sram32_eco,period_ns,1.176
frangipani_pmu_sram32_eco,power_mw,176.146
frangipani_pmu_sram32_eco,setup_slack_ns,0.061345
frangipani_pmu_sram32_eco,synth_cells,48683
frangipani_pmu_sram32_eco,timed_endpoints,51275
frangipani_pmu_sram32_eco,wire_length_um,682866
