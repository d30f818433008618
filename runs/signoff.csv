name,figure,value
fmb,bench_core_reset_from_ns,3968
fmb,bench_core_reset_to_ns,4036
fmb,bench_egress_per_kcycle,1000
fmb,bench_ingress_per_kcycle,2000
fmb,bench_load_latency_cycles,6
fmb,cell_area_um2,10789
fmb,cell_power_mw,19.5741
fmb,core_area_um2,44352.4
fmb,die_area_um2,45266.8
fmb,excepted_endpoints,446
fmb,exceptions,18
fmb,hold_slack_ns,0.009786
fmb,max_delays_ns,2.856
fmb,period_ns,0.714
fmb,power_mw,99.6444
fmb,setup_slack_ns,0.023799
fmb,synth_cells,55584
fmb,timed_endpoints,59107
fmb,wire_length_um,701928
