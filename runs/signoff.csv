name,figure,value
corner_strip,bench_cycles,7213
corner_strip,bench_latency_cycles,27
corner_strip,bench_mevents_per_s,65.31
corner_strip,cell_area_um2,363981
corner_strip,core_area_um2,1.8092e+06
corner_strip,die_area_um2,1.84815e+06
corner_strip,excepted_endpoints,0
corner_strip,exceptions,4
corner_strip,hold_slack_ns,0.080502
corner_strip,period_ns,8.695
corner_strip,power_mw,7.92823
corner_strip,setup_slack_ns,1.28485
corner_strip,synth_cells,18080
corner_strip,timed_endpoints,13436
corner_strip,wire_length_um,1.46095e+06
