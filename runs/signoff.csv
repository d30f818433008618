name,figure,value
fmb,bench_core_reset_from_ns,3948
fmb,bench_core_reset_to_ns,4011
fmb,bench_egress_per_kcycle,1000
fmb,bench_ingress_per_kcycle,2000
fmb,bench_load_latency_cycles,6
fmb,cell_area_um2,10925.7
fmb,cell_power_mw,22.5764
fmb,core_area_um2,44352.4
fmb,die_area_um2,45266.8
fmb,excepted_endpoints,446
fmb,exceptions,18
fmb,hold_slack_ns,0.007264
fmb,max_delays_ns,2.664
fmb,period_ns,0.666
fmb,power_mw,108.085
fmb,setup_slack_ns,0.011154
fmb,synth_cells,55999
fmb,timed_endpoints,59659
fmb,wire_length_um,725056
fmb_eco,bench_core_reset_from_ns,3948
fmb_eco,bench_core_reset_to_ns,4011
fmb_eco,bench_egress_per_kcycle,1000
fmb_eco,bench_ingress_per_kcycle,2000
fmb_eco,bench_load_latency_cycles,6
fmb_eco,cell_area_um2,10786.7
fmb_eco,cell_power_mw,21.4791
fmb_eco,core_area_um2,44352.4
fmb_eco,die_area_um2,45266.8
fmb_eco,excepted_endpoints,446
fmb_eco,exceptions,18
fmb_eco,hold_slack_ns,0.007944
fmb_eco,max_delays_ns,2.664
fmb_eco,period_ns,0.666
fmb_eco,power_mw,106.972
fmb_eco,setup_slack_ns,0.038126
fmb_eco,synth_cells,56577
fmb_eco,timed_endpoints,59621
fmb_eco,wire_length_um,705337
fmb_n50,bench_core_reset_from_ns,3948
fmb_n50,bench_core_reset_to_ns,4011
fmb_n50,bench_egress_per_kcycle,1000
fmb_n50,bench_ingress_per_kcycle,2000
fmb_n50,bench_load_latency_cycles,6
fmb_n50,cell_area_um2,10946.1
fmb_n50,cell_power_mw,22.5957
fmb_n50,core_area_um2,47593.8
fmb_n50,die_area_um2,48540.9
fmb_n50,excepted_endpoints,446
fmb_n50,exceptions,18
fmb_n50,hold_slack_ns,0.00907
fmb_n50,max_delays_ns,2.664
fmb_n50,period_ns,0.666
fmb_n50,power_mw,108.107
fmb_n50,setup_slack_ns,0.017138
fmb_n50,synth_cells,55999
fmb_n50,timed_endpoints,59661
fmb_n50,wire_length_um,763146
