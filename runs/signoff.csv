name,figure,value
mseq,bench_cycles,4392
mseq,bench_in_samples_per_cycle,4
mseq,bench_out_samples_per_cycle,4
mseq,bench_window_end_ns,55902.8
mseq,bench_window_start_ns,15900.8
mseq,cell_area_um2,605105
mseq,core_area_um2,8.04314e+06
mseq,die_area_um2,8.1696e+06
mseq,excepted_endpoints,768
mseq,exceptions,15
mseq,hold_slack_ns,0.112844
mseq,max_delays_ns,13.333
mseq,period_ns,13.333
mseq,power_mw,159.962
mseq,setup_slack_ns,0.772198
mseq,synth_cells,39293
mseq,timed_endpoints,63506
mseq,wire_length_um,3.33247e+06
mseq-revb,bench_cycles,4392
mseq-revb,bench_in_samples_per_cycle,4
mseq-revb,bench_out_samples_per_cycle,4
mseq-revb,bench_window_end_ns,55902.8
mseq-revb,bench_window_start_ns,15900.8
mseq-revb,cell_area_um2,608467
mseq-revb,core_area_um2,8.04314e+06
mseq-revb,die_area_um2,8.1696e+06
mseq-revb,disturbance_pct,0
mseq-revb,excepted_endpoints,768
mseq-revb,exceptions,15
mseq-revb,hold_slack_ns,0.110838
mseq-revb,max_delays_ns,13.333
mseq-revb,period_ns,13.333
mseq-revb,power_mw,160.842
mseq-revb,setup_slack_ns,0.195122
mseq-revb,synth_cells,39293
mseq-revb,timed_endpoints,63506
mseq-revb,wire_length_um,3.5044e+06
