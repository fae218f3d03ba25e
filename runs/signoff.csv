name,figure,value
utiel_tsu,bench_cycles_per_triangle,4
utiel_tsu,bench_latency_cycles,38
utiel_tsu,bench_load_end_ns,3471.1
utiel_tsu,bench_load_start_ns,142.4
utiel_tsu,cell_area_um2,7910.28
utiel_tsu,core_area_um2,18015.4
utiel_tsu,die_area_um2,18604.9
utiel_tsu,excepted_endpoints,1672
utiel_tsu,exceptions,22
utiel_tsu,hold_slack_ns,0.006606
utiel_tsu,max_delays_ns,0.833
utiel_tsu,period_ns,0.833
utiel_tsu,power_mw,82.0912
utiel_tsu,setup_slack_ns,0.011127
utiel_tsu,synth_cells,44207
utiel_tsu,timed_endpoints,49028
utiel_tsu,triangles_per_second_millions,300.12
utiel_tsu,wire_length_um,287661
utiel_tsu_1100mhz,bench_cycles_per_triangle,4
utiel_tsu_1100mhz,bench_latency_cycles,38
utiel_tsu_1100mhz,bench_load_end_ns,3776.9
utiel_tsu_1100mhz,bench_load_start_ns,144.5
utiel_tsu_1100mhz,cell_area_um2,7910.28
utiel_tsu_1100mhz,core_area_um2,18015.4
utiel_tsu_1100mhz,die_area_um2,18604.9
utiel_tsu_1100mhz,excepted_endpoints,1672
utiel_tsu_1100mhz,exceptions,22
utiel_tsu_1100mhz,hold_slack_ns,0.006606
utiel_tsu_1100mhz,max_delays_ns,0.909
utiel_tsu_1100mhz,period_ns,0.909
utiel_tsu_1100mhz,power_mw,76.3023
utiel_tsu_1100mhz,setup_slack_ns,0.087127
utiel_tsu_1100mhz,synth_cells,44207
utiel_tsu_1100mhz,timed_endpoints,49028
utiel_tsu_1100mhz,wire_length_um,287661
