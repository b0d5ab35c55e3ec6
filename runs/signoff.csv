name,figure,value
zermatt_clp,bench_clip_interval_milli,48000
zermatt_clp,bench_fma_lanes,2
zermatt_clp,bench_idle_end_ns,2635
zermatt_clp,bench_rd_latency_max,5
zermatt_clp,bench_tri_interval_milli,1000
zermatt_clp,bench_unclipped_end_ns,6409
zermatt_clp,bench_unclipped_start_ns,4058
