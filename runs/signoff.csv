name,figure,value
iqt,bench_cycles,255763
iqt,bench_worst_samples_per_cycle,0.727359
iqt,cell_area_um2,10455.3
iqt,core_area_um2,47006.6
iqt,die_area_um2,47961
iqt,excepted_endpoints,0
iqt,exceptions,2
iqt,hold_slack_ns,0.011599
iqt,period_ns,0.943
iqt,power_mw,73.3487
iqt,setup_slack_ns,0.018323
iqt,synth_cells,65542
iqt,timed_endpoints,46808
iqt,wire_length_um,521054
