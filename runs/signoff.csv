name,figure,value
fmb,bench_egress_per_kcycle,1000
fmb,bench_ingress_per_kcycle,2000
fmb,bench_load_latency_cycles,6
fmb,cell_area_um2,10576
fmb,core_area_um2,44352.4
fmb,die_area_um2,45266.8
fmb,excepted_endpoints,446
fmb,exceptions,18
fmb,hold_slack_ns,0.006372
fmb,max_delays_ns,2.856
fmb,period_ns,0.714
fmb,power_mw,23.3722
fmb,setup_slack_ns,0.001319
fmb,synth_cells,55468
fmb,timed_endpoints,59107
fmb,wire_length_um,704989
