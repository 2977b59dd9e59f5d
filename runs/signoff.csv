name,figure,value
grake,bench_symbols_per_slot,15
grake,bench_update_cycles,346
grake,bench_weight_latency_cycles,354
grake,cell_area_um2,1.52134e+06
grake,core_area_um2,3.10902e+06
grake,die_area_um2,3.18827e+06
grake,excepted_endpoints,6570
grake,exceptions,14
grake,hold_slack_ns,0.078966
grake,max_delays_ns,27.234
grake,multicycles,3
grake,period_ns,7.234
grake,power_mw,13.2944
grake,setup_slack_ns,0.185906
grake,synth_cells,72618
grake,timed_endpoints,57789
grake,wire_length_um,4.69381e+06
grake4,bench_symbols_per_slot,15
grake4,bench_update_cycles,178
grake4,bench_weight_latency_cycles,186
grake4,cell_area_um2,1.26261e+06
grake4,core_area_um2,2.47869e+06
grake4,die_area_um2,2.54948e+06
grake4,excepted_endpoints,5786
grake4,exceptions,14
grake4,hold_slack_ns,0.077272
grake4,max_delays_ns,27.234
grake4,multicycles,3
grake4,period_ns,7.234
grake4,power_mw,7.32636
grake4,setup_slack_ns,0.322069
grake4,synth_cells,62952
grake4,timed_endpoints,45769
grake4,wire_length_um,3.7597e+06
