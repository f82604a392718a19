name,figure,value
nlm_tile,cell_area_um2,533620
nlm_tile,core_area_um2,921715
nlm_tile,die_area_um2,945593
nlm_tile,excepted_endpoints,0
nlm_tile,exceptions,4
nlm_tile,hold_slack_ns,0.047499
nlm_tile,period_ns,7.518
nlm_tile,power_mw,47.3193
nlm_tile,setup_slack_ns,0.075969
nlm_tile,synth_cells,24219
nlm_tile,timed_endpoints,17036
nlm_tile,wire_length_um,1.20729e+06
nlm_top,bench_cycles,12092
nlm_top,bench_mpixels_per_s,29.56
nlm_top,cell_area_um2,390205
nlm_top,core_area_um2,5.04434e+06
nlm_top,die_area_um2,5.1295e+06
nlm_top,excepted_endpoints,1168
nlm_top,exceptions,14
nlm_top,hold_slack_ns,0.052396
nlm_top,max_delays_ns,67.518
nlm_top,period_ns,7.518
nlm_top,power_mw,213.158
nlm_top,setup_slack_ns,0.008835
nlm_top,synth_cells,15208
nlm_top,timed_endpoints,15702
nlm_top,wire_length_um,1.52126e+06
nlm_top_eco,bench_cycles,12092
nlm_top_eco,bench_mpixels_per_s,29.56
nlm_top_eco,cell_area_um2,391468
nlm_top_eco,core_area_um2,5.04434e+06
nlm_top_eco,die_area_um2,5.1295e+06
nlm_top_eco,excepted_endpoints,1194
nlm_top_eco,exceptions,18
nlm_top_eco,hold_slack_ns,0.054654
nlm_top_eco,max_delays_ns,67.518
nlm_top_eco,period_ns,7.518
nlm_top_eco,power_mw,213.206
nlm_top_eco,setup_slack_ns,0.0794
nlm_top_eco,synth_cells,15296
nlm_top_eco,timed_endpoints,15750
nlm_top_eco,wire_length_um,1.52995e+06
nlm_top_spares,bench_cycles,12092
nlm_top_spares,bench_mpixels_per_s,29.56
nlm_top_spares,cell_area_um2,404631
nlm_top_spares,core_area_um2,5.04434e+06
nlm_top_spares,die_area_um2,5.1295e+06
nlm_top_spares,excepted_endpoints,1204
nlm_top_spares,exceptions,18
nlm_top_spares,hold_slack_ns,0.06317
nlm_top_spares,max_delays_ns,67.518
nlm_top_spares,period_ns,7.518
nlm_top_spares,power_mw,225.614
nlm_top_spares,setup_slack_ns,0.015151
nlm_top_spares,synth_cells,15464
nlm_top_spares,timed_endpoints,15790
nlm_top_spares,wire_length_um,1.60426e+06
