name,figure,value
mseq,bench_cycles,4392
mseq,bench_in_samples_per_cycle,4
mseq,bench_out_samples_per_cycle,4
mseq,bench_window_end_ns,55902.8
mseq,bench_window_start_ns,15900.8
mseq,cell_area_um2,629815
mseq,core_area_um2,8.04314e+06
mseq,die_area_um2,8.1696e+06
mseq,excepted_endpoints,850
mseq,exceptions,15
mseq,hold_slack_ns,0.113013
mseq,max_delays_ns,13.333
mseq,period_ns,13.333
mseq,power_mw,115.062
mseq,setup_slack_ns,1.30461
mseq,synth_cells,34080
mseq,timed_endpoints,75479
mseq,wire_length_um,3.26597e+06
mseq-80,bench_cycles,4414
mseq-80,bench_in_samples_per_cycle,4
mseq-80,bench_out_samples_per_cycle,4
mseq-80,bench_window_end_ns,52681.2
mseq-80,bench_window_start_ns,15181.2
mseq-80,cell_area_um2,629815
mseq-80,core_area_um2,8.04314e+06
mseq-80,die_area_um2,8.1696e+06
mseq-80,excepted_endpoints,850
mseq-80,exceptions,15
mseq-80,hold_slack_ns,0.113013
mseq-80,max_delays_ns,12.5
mseq-80,period_ns,12.5
mseq-80,power_mw,119.495
mseq-80,setup_slack_ns,0.471614
mseq-80,synth_cells,34080
mseq-80,timed_endpoints,75479
mseq-80,wire_length_um,3.26597e+06
mseq-rect,bench_cycles,4392
mseq-rect,bench_in_samples_per_cycle,4
mseq-rect,bench_out_samples_per_cycle,4
mseq-rect,bench_window_end_ns,55902.8
mseq-rect,bench_window_start_ns,15900.8
mseq-rect,cell_area_um2,630378
mseq-rect,core_area_um2,7.17796e+06
mseq-rect,die_area_um2,7.296e+06
mseq-rect,excepted_endpoints,856
mseq-rect,exceptions,15
mseq-rect,hold_slack_ns,0.099278
mseq-rect,max_delays_ns,13.333
mseq-rect,period_ns,13.333
mseq-rect,power_mw,115.639
mseq-rect,setup_slack_ns,0.452751
mseq-rect,synth_cells,34080
mseq-rect,timed_endpoints,75554
mseq-rect,wire_length_um,3.3944e+06
mseq-rect-80,bench_cycles,4414
mseq-rect-80,bench_in_samples_per_cycle,4
mseq-rect-80,bench_out_samples_per_cycle,4
mseq-rect-80,bench_window_end_ns,52681.2
mseq-rect-80,bench_window_start_ns,15181.2
mseq-rect-80,cell_area_um2,630378
mseq-rect-80,core_area_um2,7.17796e+06
mseq-rect-80,die_area_um2,7.296e+06
mseq-rect-80,excepted_endpoints,856
mseq-rect-80,exceptions,15
mseq-rect-80,hold_slack_ns,0.099278
mseq-rect-80,max_delays_ns,12.5
mseq-rect-80,period_ns,12.5
mseq-rect-80,power_mw,120.133
mseq-rect-80,setup_slack_ns,0.07575
mseq-rect-80,synth_cells,34080
mseq-rect-80,timed_endpoints,75554
mseq-rect-80,wire_length_um,3.3944e+06
mseq-revb,bench_cycles,4392
mseq-revb,bench_in_samples_per_cycle,4
mseq-revb,bench_out_samples_per_cycle,4
mseq-revb,bench_window_end_ns,55902.8
mseq-revb,bench_window_start_ns,15900.8
mseq-revb,cell_area_um2,632846
mseq-revb,core_area_um2,8.04314e+06
mseq-revb,die_area_um2,8.1696e+06
mseq-revb,disturbance_pct,1.57546
mseq-revb,excepted_endpoints,850
mseq-revb,exceptions,15
mseq-revb,hold_slack_ns,0.113382
mseq-revb,max_delays_ns,13.333
mseq-revb,period_ns,13.333
mseq-revb,power_mw,115.915
mseq-revb,setup_slack_ns,0.607224
mseq-revb,synth_cells,34080
mseq-revb,timed_endpoints,75479
mseq-revb,wire_length_um,3.43907e+06
mseq-revb-80,bench_cycles,4414
mseq-revb-80,bench_in_samples_per_cycle,4
mseq-revb-80,bench_out_samples_per_cycle,4
mseq-revb-80,bench_window_end_ns,52681.2
mseq-revb-80,bench_window_start_ns,15181.2
mseq-revb-80,cell_area_um2,632846
mseq-revb-80,core_area_um2,8.04314e+06
mseq-revb-80,die_area_um2,8.1696e+06
mseq-revb-80,disturbance_pct,1.57546
mseq-revb-80,excepted_endpoints,850
mseq-revb-80,exceptions,15
mseq-revb-80,hold_slack_ns,0.113382
mseq-revb-80,max_delays_ns,12.5
mseq-revb-80,period_ns,12.5
mseq-revb-80,power_mw,120.399
mseq-revb-80,setup_slack_ns,0.230227
mseq-revb-80,synth_cells,34080
mseq-revb-80,timed_endpoints,75479
mseq-revb-80,wire_length_um,3.43907e+06
