name,figure,value
goldenrod_cfr,bench_cycles_per_ksym,2000
goldenrod_cfr,bench_fill_symbols,0
goldenrod_cfr,bench_latency_cycles,57
goldenrod_cfr,bench_samples_per_kcycle,1000
goldenrod_cfr,bench_span_symbols,6
goldenrod_cfr,cell_area_um2,11302.5
goldenrod_cfr,core_area_um2,30929.9
goldenrod_cfr,die_area_um2,31699.1
goldenrod_cfr,die_aspect,1.24915
goldenrod_cfr,excepted_endpoints,820
goldenrod_cfr,exceptions,10
goldenrod_cfr,hold_slack_ns,0.012164
goldenrod_cfr,latency_over_span,39
goldenrod_cfr,max_delays_ns,1
goldenrod_cfr,period_ns,1
goldenrod_cfr,power_mw,74.077
goldenrod_cfr,setup_slack_ns,0.040378
goldenrod_cfr,synth_cells,77281
goldenrod_cfr,timed_endpoints,45408
goldenrod_cfr,wire_length_um,376461
