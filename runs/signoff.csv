name,figure,value
mseq,bench_cycles,4392
mseq,bench_in_samples_per_cycle,4
mseq,bench_out_samples_per_cycle,4
mseq,bench_window_end_ns,55902.8
mseq,bench_window_start_ns,15900.8
mseq,cell_area_um2,564319
mseq,core_area_um2,8.04314e+06
mseq,die_area_um2,8.1696e+06
mseq,excepted_endpoints,854
mseq,exceptions,15
mseq,hold_slack_ns,0.117765
mseq,max_delays_ns,13.333
mseq,period_ns,13.333
mseq,power_mw,113.515
mseq,setup_slack_ns,0.680618
mseq,synth_cells,30273
mseq,timed_endpoints,67790
mseq,wire_length_um,3.02198e+06
mseq-revb,bench_cycles,4392
mseq-revb,bench_in_samples_per_cycle,4
mseq-revb,bench_out_samples_per_cycle,4
mseq-revb,bench_window_end_ns,55902.8
mseq-revb,bench_window_start_ns,15900.8
mseq-revb,cell_area_um2,566088
mseq-revb,core_area_um2,8.04314e+06
mseq-revb,die_area_um2,8.1696e+06
mseq-revb,disturbance_pct,0.739998
mseq-revb,excepted_endpoints,854
mseq-revb,exceptions,15
mseq-revb,hold_slack_ns,0.117959
mseq-revb,max_delays_ns,13.333
mseq-revb,period_ns,13.333
mseq-revb,power_mw,114.359
mseq-revb,setup_slack_ns,0.496172
mseq-revb,synth_cells,30273
mseq-revb,timed_endpoints,67790
mseq-revb,wire_length_um,3.18719e+06
