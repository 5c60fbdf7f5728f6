name,figure,value
iqt,bench_cycles,255763
iqt,bench_worst_samples_per_cycle,0.727359
iqt,cell_area_um2,9879.47
iqt,clock_and_sequential_power_mw,12.9675
iqt,core_area_um2,47006.6
iqt,die_area_um2,47961
iqt,excepted_endpoints,0
iqt,exceptions,2
iqt,hold_slack_ns,0.010145
iqt,period_ns,0.943
iqt,power_mw,63.5413
iqt,setup_slack_ns,0.028746
iqt,synth_cells,56631
iqt,timed_endpoints,47508
iqt,wire_length_um,489138
