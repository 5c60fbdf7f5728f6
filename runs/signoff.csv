name,figure,value
iqt,bench_cycles,953911
iqt,bench_worst_samples_per_cycle,0.719101
iqt,cell_area_um2,9854.53
iqt,clock_and_sequential_power_mw,11.5487
iqt,core_area_um2,47006.6
iqt,die_area_um2,47961
iqt,excepted_endpoints,0
iqt,exceptions,4
iqt,hold_slack_ns,0.005943
iqt,period_ns,0.943
iqt,power_mw,57.5389
iqt,setup_slack_ns,0.127745
iqt,synth_cells,63833
iqt,timed_endpoints,52316
iqt,wire_length_um,522710
iqt_1200,bench_cycles,953911
iqt_1200,bench_worst_samples_per_cycle,0.719101
iqt_1200,cell_area_um2,9854.53
iqt_1200,clock_and_sequential_power_mw,13.0672
iqt_1200,core_area_um2,47006.6
iqt_1200,die_area_um2,47961
iqt_1200,excepted_endpoints,0
iqt_1200,exceptions,4
iqt_1200,hold_slack_ns,0.005943
iqt_1200,period_ns,0.833
iqt_1200,power_mw,60.5207
iqt_1200,setup_slack_ns,0.017745
iqt_1200,synth_cells,63833
iqt_1200,timed_endpoints,52316
iqt_1200,wire_length_um,522710
iqt_chroma_eco,bench_cycles,805022
iqt_chroma_eco,bench_worst_samples_per_cycle,0.727273
iqt_chroma_eco,cell_area_um2,10724.1
iqt_chroma_eco,clock_and_sequential_power_mw,11.8416
iqt_chroma_eco,core_area_um2,47006.6
iqt_chroma_eco,die_area_um2,47961
iqt_chroma_eco,excepted_endpoints,0
iqt_chroma_eco,exceptions,2
iqt_chroma_eco,hold_slack_ns,0.009115
iqt_chroma_eco,period_ns,0.943
iqt_chroma_eco,power_mw,59.3721
iqt_chroma_eco,setup_slack_ns,0.01549
iqt_chroma_eco,synth_cells,61661
iqt_chroma_eco,timed_endpoints,52380
iqt_chroma_eco,wire_length_um,523847
iqt_mono_eco,bench_cycles,805022
iqt_mono_eco,bench_worst_samples_per_cycle,0.727273
iqt_mono_eco,cell_area_um2,9812.91
iqt_mono_eco,clock_and_sequential_power_mw,11.5046
iqt_mono_eco,core_area_um2,47006.6
iqt_mono_eco,die_area_um2,47961
iqt_mono_eco,excepted_endpoints,0
iqt_mono_eco,exceptions,4
iqt_mono_eco,hold_slack_ns,0.007643
iqt_mono_eco,period_ns,0.943
iqt_mono_eco,power_mw,57.0292
iqt_mono_eco,setup_slack_ns,0.023847
iqt_mono_eco,synth_cells,62190
iqt_mono_eco,timed_endpoints,52582
iqt_mono_eco,wire_length_um,534703
