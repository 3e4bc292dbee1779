name,figure,value
tarbes_evb,bench_cluster_rate_msps,512.4
tarbes_evb,bench_latency_cycles,7
tarbes_evb,cell_area_um2,1.37343e+06
tarbes_evb,core_area_um2,4.18931e+06
tarbes_evb,die_area_um2,4.27641e+06
tarbes_evb,excepted_endpoints,59018
tarbes_evb,exceptions,12
tarbes_evb,hold_slack_ns,0.020783
tarbes_evb,max_delays_ns,59.643
tarbes_evb,period_ns,7.143
tarbes_evb,power_mw,60.8458
tarbes_evb,setup_slack_ns,-2.7005
tarbes_evb,synth_cells,55749
tarbes_evb,timed_endpoints,64205
tarbes_evb,wire_length_um,4.66686e+06
