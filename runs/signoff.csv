name,figure,value
utiel_tsu,bench_cycles_per_triangle,4
utiel_tsu,bench_latency_cycles,38
utiel_tsu,bench_load_end_ns,3776.9
utiel_tsu,bench_load_start_ns,144.5
utiel_tsu,cell_area_um2,8022.35
utiel_tsu,core_area_um2,18015.4
utiel_tsu,die_area_um2,18604.9
utiel_tsu,excepted_endpoints,1668
utiel_tsu,exceptions,22
utiel_tsu,hold_slack_ns,0.006667
utiel_tsu,max_delays_ns,0.909
utiel_tsu,period_ns,0.909
utiel_tsu,power_mw,77.7665
utiel_tsu,setup_slack_ns,0.026431
utiel_tsu,synth_cells,44151
utiel_tsu,timed_endpoints,48976
utiel_tsu,wire_length_um,308316
