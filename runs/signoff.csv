name,figure,value
iso_engine,bench_event_cycles,250
iso_engine,bench_latency_cycles,14
iso_engine,bench_latency_spread_cycles,0
iso_engine,cell_area_um2,5191.72
iso_engine,core_area_um2,27217.4
iso_engine,die_area_um2,28665.8
iso_engine,excepted_endpoints,0
iso_engine,exceptions,1
iso_engine,hold_slack_ns,0.010423
iso_engine,period_ns,1
iso_engine,power_mw,50.2402
iso_engine,setup_slack_ns,0.048973
iso_engine,synth_cells,25125
iso_engine,timed_endpoints,42404
iso_engine,wire_length_um,314875
