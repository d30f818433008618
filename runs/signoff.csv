name,figure,value
fmb,bench_core_reset_from_ns,3948
fmb,bench_core_reset_to_ns,4011
fmb,bench_egress_per_kcycle,1000
fmb,bench_ingress_per_kcycle,2000
fmb,bench_load_latency_cycles,6
fmb,cell_area_um2,10786.7
fmb,cell_power_mw,21.4788
fmb,core_area_um2,44352.4
fmb,die_area_um2,45266.8
fmb,excepted_endpoints,446
fmb,exceptions,18
fmb,hold_slack_ns,0.008088
fmb,max_delays_ns,2.664
fmb,period_ns,0.666
fmb,power_mw,106.972
fmb,setup_slack_ns,0.038645
fmb,synth_cells,56352
fmb,timed_endpoints,59621
fmb,wire_length_um,705289
