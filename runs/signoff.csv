name,figure,value
mdet,bench_batch_cycles,1798
mdet,bench_latency_cycles,20
mdet,bench_re_per_kcycle,500
mdet,cell_area_um2,6962.04
mdet,core_area_um2,27436.6
mdet,die_area_um2,28926.1
mdet,excepted_endpoints,56
mdet,exceptions,10
mdet,hold_slack_ns,0.006494
mdet,max_delays_ns,0.8888
mdet,period_ns,0.8888
mdet,power_mw,73.4689
mdet,setup_slack_ns,0.016232
mdet,synth_cells,40434
mdet,timed_endpoints,32890
mdet,wire_length_um,300656
mdet_eco,bench_batch_cycles,1798
mdet_eco,bench_latency_cycles,20
mdet_eco,bench_re_per_kcycle,500
mdet_eco,bench_sign1_batch_cycles,1798
mdet_eco,bench_sign1_latency_cycles,20
mdet_eco,bench_sign1_re_per_kcycle,500
mdet_eco,cell_area_um2,7102.95
mdet_eco,core_area_um2,27436.6
mdet_eco,die_area_um2,28926.1
mdet_eco,excepted_endpoints,58
mdet_eco,exceptions,10
mdet_eco,hold_slack_ns,0.006495
mdet_eco,max_delays_ns,0.8888
mdet_eco,period_ns,0.8888
mdet_eco,power_mw,74.1303
mdet_eco,setup_slack_ns,0.01623
mdet_eco,synth_cells,42017
mdet_eco,timed_endpoints,32992
mdet_eco,wire_length_um,314735
mdet_r12,bench_batch_cycles,1798
mdet_r12,bench_latency_cycles,20
mdet_r12,bench_re_per_kcycle,500
mdet_r12,bench_sign1_batch_cycles,1798
mdet_r12,bench_sign1_latency_cycles,20
mdet_r12,bench_sign1_re_per_kcycle,500
mdet_r12,cell_area_um2,7225.31
mdet_r12,core_area_um2,27436.6
mdet_r12,die_area_um2,28926.1
mdet_r12,excepted_endpoints,58
mdet_r12,exceptions,10
mdet_r12,hold_slack_ns,0.006503
mdet_r12,max_delays_ns,0.8888
mdet_r12,period_ns,0.8888
mdet_r12,power_mw,74.1324
mdet_r12,setup_slack_ns,0.016252
mdet_r12,synth_cells,41225
mdet_r12,timed_endpoints,32992
mdet_r12,wire_length_um,315480
mdet_r13,bench_batch_cycles,1798
mdet_r13,bench_latency_cycles,20
mdet_r13,bench_re_per_kcycle,500
mdet_r13,bench_sign1_batch_cycles,1798
mdet_r13,bench_sign1_latency_cycles,20
mdet_r13,bench_sign1_re_per_kcycle,500
mdet_r13,cell_area_um2,7225.31
mdet_r13,core_area_um2,27436.6
mdet_r13,die_area_um2,28926.1
mdet_r13,excepted_endpoints,62
mdet_r13,exceptions,10
mdet_r13,hold_slack_ns,0.006492
mdet_r13,max_delays_ns,0.8888
mdet_r13,period_ns,0.8888
mdet_r13,power_mw,74.1438
mdet_r13,setup_slack_ns,0.016252
mdet_r13,synth_cells,41368
mdet_r13,timed_endpoints,33024
mdet_r13,wire_length_um,315936
mdet_r20,bench_batch_cycles,1798
mdet_r20,bench_latency_cycles,20
mdet_r20,bench_re_per_kcycle,500
mdet_r20,bench_sign1_batch_cycles,1798
mdet_r20,bench_sign1_latency_cycles,20
mdet_r20,bench_sign1_re_per_kcycle,500
mdet_r20,cell_area_um2,7177.79
mdet_r20,core_area_um2,27436.6
mdet_r20,die_area_um2,28926.1
mdet_r20,excepted_endpoints,62
mdet_r20,exceptions,10
mdet_r20,hold_slack_ns,0.006326
mdet_r20,max_delays_ns,0.8333
mdet_r20,period_ns,0.8333
mdet_r20,power_mw,77.6473
mdet_r20,setup_slack_ns,0.015085
mdet_r20,synth_cells,41139
mdet_r20,timed_endpoints,33024
mdet_r20,wire_length_um,301831
mdet_r21,bench_batch_cycles,1798
mdet_r21,bench_latency_cycles,20
mdet_r21,bench_re_per_kcycle,500
mdet_r21,bench_sign1_batch_cycles,1798
mdet_r21,bench_sign1_latency_cycles,20
mdet_r21,bench_sign1_re_per_kcycle,500
mdet_r21,cell_area_um2,7493.65
mdet_r21,core_area_um2,27436.6
mdet_r21,die_area_um2,28926.1
mdet_r21,excepted_endpoints,62
mdet_r21,exceptions,10
mdet_r21,hold_slack_ns,0.006714
mdet_r21,max_delays_ns,0.8333
mdet_r21,period_ns,0.8333
mdet_r21,power_mw,75.7351
mdet_r21,setup_slack_ns,0.007246
mdet_r21,standard_cell_power_mw,28.5497
mdet_r21,synth_cells,42662
mdet_r21,timed_endpoints,34092
mdet_r21,wire_length_um,319834
mdet_r30,bench_batch_cycles,1798
mdet_r30,bench_latency_cycles,20
mdet_r30,bench_re_per_kcycle,500
mdet_r30,bench_sign1_batch_cycles,1798
mdet_r30,bench_sign1_latency_cycles,20
mdet_r30,bench_sign1_re_per_kcycle,500
mdet_r30,cell_area_um2,7524.75
mdet_r30,core_area_um2,23559.2
mdet_r30,die_area_um2,24943.3
mdet_r30,die_aspect_ratio,1.60303
mdet_r30,excepted_endpoints,62
mdet_r30,exceptions,10
mdet_r30,hold_slack_ns,0.007622
mdet_r30,max_delays_ns,0.8333
mdet_r30,period_ns,0.8333
mdet_r30,power_mw,76.3012
mdet_r30,setup_slack_ns,0.013802
mdet_r30,standard_cell_power_mw,29.128
mdet_r30,synth_cells,42662
mdet_r30,timed_endpoints,34092
mdet_r30,wire_length_um,324049
