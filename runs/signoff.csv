name,figure,value
grake,bench_symbols_per_slot,15
grake,bench_update_cycles,348
grake,bench_weight_latency_cycles,356
grake,cell_area_um2,1.49233e+06
grake,core_area_um2,3.41937e+06
grake,die_area_um2,3.50246e+06
grake,excepted_endpoints,6180
grake,exceptions,12
grake,hold_slack_ns,0.065427
grake,max_delays_ns,27.234
grake,period_ns,7.234
grake,power_mw,21.9522
grake,setup_slack_ns,0.289312
grake,synth_cells,77423
grake,timed_endpoints,55246
grake,wire_length_um,4.72023e+06
