name,figure,value
grake,bench_symbols_per_slot,15
grake,bench_update_cycles,346
grake,bench_weight_latency_cycles,354
grake,cell_area_um2,1.52182e+06
grake,core_area_um2,3.10902e+06
grake,die_area_um2,3.18827e+06
grake,excepted_endpoints,6512
grake,exceptions,14
grake,hold_slack_ns,0.082544
grake,max_delays_ns,27.234
grake,multicycles,3
grake,period_ns,7.234
grake,power_mw,13.5897
grake,setup_slack_ns,0.249019
grake,synth_cells,72353
grake,timed_endpoints,57609
grake,wire_length_um,4.68039e+06
grake4,bench_symbols_per_slot,15
grake4,bench_update_cycles,178
grake4,bench_weight_latency_cycles,186
grake4,cell_area_um2,1.26719e+06
grake4,core_area_um2,2.47869e+06
grake4,die_area_um2,2.54948e+06
grake4,excepted_endpoints,5728
grake4,exceptions,14
grake4,hold_slack_ns,0.067806
grake4,max_delays_ns,27.234
grake4,multicycles,3
grake4,period_ns,7.234
grake4,power_mw,7.25944
grake4,setup_slack_ns,0.251626
grake4,synth_cells,63426
grake4,timed_endpoints,45589
grake4,wire_length_um,3.9036e+06
