name,figure,value
tarbes_evb,bench_cluster_rate_msps,511.5
tarbes_evb,bench_latency_cycles,7
tarbes_evb,cell_area_um2,1.44479e+06
tarbes_evb,core_area_um2,4.18931e+06
tarbes_evb,die_area_um2,4.27641e+06
tarbes_evb,excepted_endpoints,64218
tarbes_evb,exceptions,12
tarbes_evb,hold_slack_ns,0.050746
tarbes_evb,max_delays_ns,59.643
tarbes_evb,period_ns,7.143
tarbes_evb,power_mw,68.2345
tarbes_evb,setup_slack_ns,0.093061
tarbes_evb,synth_cells,59843
tarbes_evb,timed_endpoints,69390
tarbes_evb,wire_length_um,4.65695e+06
tarbes_evb_eco1,bench_cluster_rate_msps,511.5
tarbes_evb_eco1,bench_latency_cycles,7
tarbes_evb_eco1,cell_area_um2,1.4459e+06
tarbes_evb_eco1,cells_changed,101
tarbes_evb_eco1,core_area_um2,4.18931e+06
tarbes_evb_eco1,die_area_um2,4.27641e+06
tarbes_evb_eco1,excepted_endpoints,64228
tarbes_evb_eco1,exceptions,12
tarbes_evb_eco1,hold_slack_ns,0.032584
tarbes_evb_eco1,max_delays_ns,59.643
tarbes_evb_eco1,period_ns,7.143
tarbes_evb_eco1,power_mw,68.2594
tarbes_evb_eco1,setup_slack_ns,0.020231
tarbes_evb_eco1,synth_cells,59853
tarbes_evb_eco1,timed_endpoints,69396
tarbes_evb_eco1,wire_length_um,4.68195e+06
tarbes_evb_eco2,bench_cluster_rate_msps,511.5
tarbes_evb_eco2,bench_latency_cycles,7
tarbes_evb_eco2,cell_area_um2,1.44832e+06
tarbes_evb_eco2,cells_changed,146
tarbes_evb_eco2,core_area_um2,4.18931e+06
tarbes_evb_eco2,die_area_um2,4.27641e+06
tarbes_evb_eco2,excepted_endpoints,64336
tarbes_evb_eco2,exceptions,12
tarbes_evb_eco2,hold_slack_ns,0.030043
tarbes_evb_eco2,max_delays_ns,59.643
tarbes_evb_eco2,period_ns,7.143
tarbes_evb_eco2,power_mw,68.3876
tarbes_evb_eco2,setup_slack_ns,0.024057
tarbes_evb_eco2,synth_cells,59968
tarbes_evb_eco2,timed_endpoints,69504
tarbes_evb_eco2,wire_length_um,4.70471e+06
