name,figure,value
binturong,bench_core_cycles_per_pixel,2
binturong,cell_area_um2,695521
binturong,core_area_um2,3.31138e+06
binturong,die_area_um2,6.81674e+06
binturong,excepted_endpoints,12260
binturong,exceptions,26
binturong,hold_slack_ns,0.050539
binturong,max_delays_ns,158.695
binturong,multicycles,3
binturong,period_ns,8.695
binturong,power_mw,36.8316
binturong,setup_slack_ns,0.206311
binturong,synth_cells,38396
binturong,timed_endpoints,37805
binturong,wire_length_um,3.23825e+06
binturong-depth,bench_core_cycles_per_pixel,2
binturong-depth,cell_area_um2,722759
binturong-depth,core_area_um2,3.31138e+06
binturong-depth,die_area_um2,6.81674e+06
binturong-depth,excepted_endpoints,12280
binturong-depth,exceptions,26
binturong-depth,hold_slack_ns,0.048185
binturong-depth,max_delays_ns,158.695
binturong-depth,multicycles,3
binturong-depth,period_ns,8.695
binturong-depth,power_mw,36.9713
binturong-depth,setup_slack_ns,0.412194
binturong-depth,synth_cells,38403
binturong-depth,timed_endpoints,37845
binturong-depth,wire_length_um,3.30468e+06
binturong-rev1,bench_core_cycles_per_pixel,2
binturong-rev1,cell_area_um2,695601
binturong-rev1,core_area_um2,3.31138e+06
binturong-rev1,die_area_um2,6.81674e+06
binturong-rev1,excepted_endpoints,12261
binturong-rev1,exceptions,26
binturong-rev1,hold_slack_ns,0.050576
binturong-rev1,max_delays_ns,158.695
binturong-rev1,multicycles,3
binturong-rev1,period_ns,8.695
binturong-rev1,power_mw,36.8626
binturong-rev1,setup_slack_ns,0.205996
binturong-rev1,synth_cells,38459
binturong-rev1,timed_endpoints,37805
binturong-rev1,wire_length_um,3.23882e+06
