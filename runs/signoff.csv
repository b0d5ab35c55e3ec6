name,figure,value
zermatt_clp,bench_clip_interval_milli,48000
zermatt_clp,bench_fma_lanes,2
zermatt_clp,bench_idle_end_ns,2635
zermatt_clp,bench_rd_latency_max,5
zermatt_clp,bench_tri_interval_milli,1000
zermatt_clp,bench_unclipped_end_ns,6409
zermatt_clp,bench_unclipped_start_ns,4058
zermatt_clp,cell_area_um2,19837.5
zermatt_clp,clip_interval_ratio,1
zermatt_clp,core_area_um2,72900
zermatt_clp,die_area_um2,75251.5
zermatt_clp,excepted_endpoints,259
zermatt_clp,exceptions,24
zermatt_clp,hold_slack_ns,0.000289
zermatt_clp,max_delays_ns,1.176
zermatt_clp,period_ns,1.176
zermatt_clp,power_mw,68.9299
zermatt_clp,setup_slack_ns,0.032452
zermatt_clp,synth_cells,134447
zermatt_clp,timed_endpoints,96554
zermatt_clp,wire_length_um,1.22708e+06
