name,figure,value
ephraim_trig,bench_cycles,2930
ephraim_trig,bench_latency_cycles,22
ephraim_trig,bench_records_per_clock,1
ephraim_trig,cell_area_um2,822839
ephraim_trig,core_area_um2,6.5e+06
ephraim_trig,die_area_um2,6.62596e+06
ephraim_trig,excepted_endpoints,14374
ephraim_trig,exceptions,3
ephraim_trig,hold_slack_ns,0.020421
ephraim_trig,max_delays_ns,47.27
ephraim_trig,period_ns,7.27
ephraim_trig,power_mw,450.038
ephraim_trig,setup_slack_ns,0.111506
ephraim_trig,synth_cells,23349
ephraim_trig,timed_endpoints,45892
ephraim_trig,wire_length_um,3.69859e+06
trig_lane,bench_cycles,2930
trig_lane,bench_latency_cycles,22
trig_lane,bench_records_per_clock,1
trig_lane,cell_area_um2,552109
trig_lane,core_area_um2,1.24666e+06
trig_lane,die_area_um2,1.25473e+06
trig_lane,excepted_endpoints,0
trig_lane,exceptions,1
trig_lane,hold_slack_ns,0.052051
trig_lane,period_ns,7.27
trig_lane,power_mw,85.7913
trig_lane,setup_slack_ns,0.038959
trig_lane,synth_cells,28028
trig_lane,timed_endpoints,25538
trig_lane,wire_length_um,1.84042e+06
