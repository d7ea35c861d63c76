name,figure,value
frangipani_pmu,bench_dump_dropped_records,80
frangipani_pmu,bench_event_latency_cycles,9
frangipani_pmu,bench_records_per_kcycle,8000
frangipani_pmu,cell_area_um2,8822.78
frangipani_pmu,core_area_um2,40519.8
frangipani_pmu,die_area_um2,42462.6
frangipani_pmu,excepted_endpoints,26154
frangipani_pmu,exceptions,10
frangipani_pmu,hold_slack_ns,0.015575
frangipani_pmu,max_delays_ns,11.176
frangipani_pmu,period_ns,1.176
frangipani_pmu,power_mw,136.622
frangipani_pmu,setup_slack_ns,0.058837
frangipani_pmu,synth_cells,48541
frangipani_pmu,timed_endpoints,50955
frangipani_pmu,wire_length_um,570384
