name,figure,value
corner_detector,bench_cycles,7213
corner_detector,bench_latency_cycles,27
corner_detector,bench_mevents_per_s,65.31
corner_detector,cell_area_um2,342339
corner_detector,core_area_um2,9.46624e+06
corner_detector,die_area_um2,9.57756e+06
corner_detector,excepted_endpoints,3508
corner_detector,exceptions,6
corner_detector,hold_slack_ns,0.079952
corner_detector,max_delays_ns,14
corner_detector,period_ns,8.695
corner_detector,power_mw,48.5878
corner_detector,setup_slack_ns,0.686542
corner_detector,synth_cells,9123
corner_detector,timed_endpoints,17576
corner_detector,wire_length_um,2.18605e+06
corner_detector_125,bench_cycles,7213
corner_detector_125,bench_latency_cycles,27
corner_detector_125,bench_mevents_per_s,70.98
corner_detector_125,cell_area_um2,372313
corner_detector_125,core_area_um2,9.46624e+06
corner_detector_125,die_area_um2,9.57756e+06
corner_detector_125,excepted_endpoints,3740
corner_detector_125,exceptions,6
corner_detector_125,hold_slack_ns,0.047666
corner_detector_125,max_delays_ns,14
corner_detector_125,period_ns,8
corner_detector_125,power_mw,52.2958
corner_detector_125,setup_slack_ns,0.308491
corner_detector_125,synth_cells,9585
corner_detector_125,timed_endpoints,18066
corner_detector_125,wire_length_um,2.31397e+06
corner_detector_1_3,bench_cycles,7213
corner_detector_1_3,bench_latency_cycles,27
corner_detector_1_3,bench_mevents_per_s,70.98
corner_detector_1_3,cell_area_um2,383395
corner_detector_1_3,core_area_um2,9.46624e+06
corner_detector_1_3,die_area_um2,9.57756e+06
corner_detector_1_3,excepted_endpoints,3740
corner_detector_1_3,exceptions,6
corner_detector_1_3,hold_slack_ns,0.086468
corner_detector_1_3,max_delays_ns,14
corner_detector_1_3,period_ns,8
corner_detector_1_3,power_mw,58.1131
corner_detector_1_3,setup_slack_ns,0.341224
corner_detector_1_3,synth_cells,9562
corner_detector_1_3,timed_endpoints,18226
corner_detector_1_3,wire_length_um,2.36255e+06
corner_detector_1_4,bench_corner_ratio,0.3186
corner_detector_1_4,bench_cycles,7213
corner_detector_1_4,bench_latency_cycles,27
corner_detector_1_4,bench_mevents_per_s,70.98
corner_detector_1_4,cell_area_um2,383395
corner_detector_1_4,core_area_um2,9.46624e+06
corner_detector_1_4,die_area_um2,9.57756e+06
corner_detector_1_4,excepted_endpoints,3744
corner_detector_1_4,exceptions,6
corner_detector_1_4,hold_slack_ns,0.039841
corner_detector_1_4,max_delays_ns,14
corner_detector_1_4,period_ns,8
corner_detector_1_4,power_mw,58.1684
corner_detector_1_4,setup_slack_ns,0.341224
corner_detector_1_4,synth_cells,9538
corner_detector_1_4,timed_endpoints,18230
corner_detector_1_4,wire_length_um,2.37216e+06
corner_detector_1_4_1,bench_corner_ratio,0.3186
corner_detector_1_4_1,bench_cycles,7213
corner_detector_1_4_1,bench_latency_cycles,27
corner_detector_1_4_1,bench_mevents_per_s,70.98
corner_detector_1_4_1,cell_area_um2,382318
corner_detector_1_4_1,core_area_um2,9.46624e+06
corner_detector_1_4_1,die_area_um2,9.57756e+06
corner_detector_1_4_1,excepted_endpoints,3752
corner_detector_1_4_1,exceptions,6
corner_detector_1_4_1,hold_slack_ns,0.042945
corner_detector_1_4_1,max_delays_ns,14
corner_detector_1_4_1,period_ns,8
corner_detector_1_4_1,power_mw,73.5975
corner_detector_1_4_1,setup_slack_ns,0.005709
corner_detector_1_4_1,synth_cells,9577
corner_detector_1_4_1,timed_endpoints,18238
corner_detector_1_4_1,wire_length_um,2.31574e+06
corner_detector_eco,bench_cycles,7213
corner_detector_eco,bench_latency_cycles,27
corner_detector_eco,bench_mevents_per_s,65.31
corner_detector_eco,cell_area_um2,355405
corner_detector_eco,core_area_um2,9.46624e+06
corner_detector_eco,die_area_um2,9.57756e+06
corner_detector_eco,excepted_endpoints,3744
corner_detector_eco,exceptions,6
corner_detector_eco,hold_slack_ns,0.079952
corner_detector_eco,max_delays_ns,14
corner_detector_eco,period_ns,8.695
corner_detector_eco,power_mw,48.8209
corner_detector_eco,setup_slack_ns,0.686541
corner_detector_eco,synth_cells,9523
corner_detector_eco,timed_endpoints,18068
corner_detector_eco,wire_length_um,2.29724e+06
corner_strip,bench_cycles,7213
corner_strip,bench_latency_cycles,27
corner_strip,bench_mevents_per_s,65.31
corner_strip,cell_area_um2,363715
corner_strip,core_area_um2,1.8092e+06
corner_strip,die_area_um2,1.84815e+06
corner_strip,excepted_endpoints,0
corner_strip,exceptions,4
corner_strip,hold_slack_ns,0.093818
corner_strip,period_ns,8.695
corner_strip,power_mw,7.85301
corner_strip,setup_slack_ns,1.15216
corner_strip,synth_cells,18080
corner_strip,timed_endpoints,13436
corner_strip,wire_length_um,1.46092e+06
corner_strip_125,bench_cycles,7213
corner_strip_125,bench_latency_cycles,27
corner_strip_125,bench_mevents_per_s,70.98
corner_strip_125,cell_area_um2,363715
corner_strip_125,core_area_um2,1.8092e+06
corner_strip_125,die_area_um2,1.84815e+06
corner_strip_125,excepted_endpoints,0
corner_strip_125,exceptions,4
corner_strip_125,hold_slack_ns,0.093818
corner_strip_125,period_ns,8
corner_strip_125,power_mw,8.40069
corner_strip_125,setup_slack_ns,0.457155
corner_strip_125,synth_cells,18080
corner_strip_125,timed_endpoints,13436
corner_strip_125,wire_length_um,1.46092e+06
corner_strip_1_3,bench_cycles,7213
corner_strip_1_3,bench_latency_cycles,27
corner_strip_1_3,bench_mevents_per_s,70.98
corner_strip_1_3,cell_area_um2,375688
corner_strip_1_3,core_area_um2,1.8092e+06
corner_strip_1_3,die_area_um2,1.84815e+06
corner_strip_1_3,excepted_endpoints,0
corner_strip_1_3,exceptions,4
corner_strip_1_3,hold_slack_ns,0.117294
corner_strip_1_3,period_ns,8
corner_strip_1_3,power_mw,9.43939
corner_strip_1_3,setup_slack_ns,0.503837
corner_strip_1_3,synth_cells,18157
corner_strip_1_3,timed_endpoints,13576
corner_strip_1_3,wire_length_um,1.69417e+06
corner_strip_1_4_1,bench_corner_ratio,0.3186
corner_strip_1_4_1,bench_cycles,7213
corner_strip_1_4_1,bench_latency_cycles,27
corner_strip_1_4_1,bench_mevents_per_s,70.98
corner_strip_1_4_1,cell_area_um2,428233
corner_strip_1_4_1,core_area_um2,1.8092e+06
corner_strip_1_4_1,die_area_um2,1.84815e+06
corner_strip_1_4_1,excepted_endpoints,0
corner_strip_1_4_1,exceptions,4
corner_strip_1_4_1,hold_slack_ns,0.111998
corner_strip_1_4_1,period_ns,8
corner_strip_1_4_1,power_mw,12.6589
corner_strip_1_4_1,setup_slack_ns,0.496015
corner_strip_1_4_1,synth_cells,19369
corner_strip_1_4_1,timed_endpoints,15832
corner_strip_1_4_1,wire_length_um,1.93954e+06
