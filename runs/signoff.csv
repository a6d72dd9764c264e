name,figure,value
mdet,bench_batch_cycles,1798
mdet,bench_latency_cycles,20
mdet,bench_re_per_kcycle,500
mdet,cell_area_um2,7080.49
mdet,core_area_um2,27436.6
mdet,die_area_um2,28926.1
mdet,excepted_endpoints,54
mdet,exceptions,10
mdet,hold_slack_ns,0.006808
mdet,max_delays_ns,0.8888
mdet,period_ns,0.8888
mdet,power_mw,73.5825
mdet,setup_slack_ns,0.023856
mdet,synth_cells,40417
mdet,timed_endpoints,32878
mdet,wire_length_um,301771
