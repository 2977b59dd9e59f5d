name,figure,value
grake,bench_symbols_per_slot,15
grake,bench_update_cycles,348
grake,bench_weight_latency_cycles,356
grake,cell_area_um2,1.33305e+06
grake,core_area_um2,3.10902e+06
grake,die_area_um2,3.18827e+06
grake,excepted_endpoints,6196
grake,exceptions,12
grake,hold_slack_ns,0.082151
grake,max_delays_ns,27.234
grake,period_ns,7.234
grake,power_mw,15.1311
grake,setup_slack_ns,0.466421
grake,synth_cells,62530
grake,timed_endpoints,51354
grake,wire_length_um,4.35604e+06
