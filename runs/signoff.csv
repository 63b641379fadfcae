name,figure,value
dsk_plane,bench_cycles_per_cell,4
dsk_plane,bench_latency_cycles,13
dsk_plane,cell_area_um2,262609
dsk_plane,core_area_um2,836054
dsk_plane,die_area_um2,848167
dsk_plane,excepted_endpoints,0
dsk_plane,exceptions,2
dsk_plane,hold_slack_ns,0.05205
dsk_plane,period_ns,7.233
dsk_plane,power_mw,37.9455
dsk_plane,setup_slack_ns,0.010001
dsk_plane,synth_cells,10284
dsk_plane,timed_endpoints,10864
dsk_plane,wire_length_um,1.11654e+06
dsk_plane_eco,bench_cycles_per_cell,4
dsk_plane_eco,bench_latency_cycles,13
dsk_plane_eco,cell_area_um2,260437
dsk_plane_eco,core_area_um2,836054
dsk_plane_eco,die_area_um2,848167
dsk_plane_eco,eco_changed_pct,0.971366
dsk_plane_eco,excepted_endpoints,0
dsk_plane_eco,exceptions,2
dsk_plane_eco,hold_slack_ns,0.052071
dsk_plane_eco,period_ns,7.233
dsk_plane_eco,power_mw,38.5763
dsk_plane_eco,setup_slack_ns,0.00169
dsk_plane_eco,synth_cells,10306
dsk_plane_eco,timed_endpoints,10897
dsk_plane_eco,wire_length_um,1.17603e+06
dsk_plane_spare,bench_cycles_per_cell,4
dsk_plane_spare,bench_latency_cycles,13
dsk_plane_spare,cell_area_um2,270752
dsk_plane_spare,core_area_um2,836054
dsk_plane_spare,die_area_um2,848167
dsk_plane_spare,excepted_endpoints,0
dsk_plane_spare,exceptions,2
dsk_plane_spare,hold_slack_ns,0.014532
dsk_plane_spare,period_ns,7.233
dsk_plane_spare,power_mw,39.4345
dsk_plane_spare,setup_slack_ns,0.055189
dsk_plane_spare,spare_cells_added,774
dsk_plane_spare,synth_cells,10306
dsk_plane_spare,timed_endpoints,11041
dsk_plane_spare,wire_length_um,1.20103e+06
dsk_top,bench_cycles_per_cell,4
dsk_top,bench_latency_cycles,13
dsk_top,cell_area_um2,131508
dsk_top,core_area_um2,4.84854e+06
dsk_top,die_area_um2,4.84854e+06
dsk_top,die_aspect,2.30126
dsk_top,excepted_endpoints,1670
dsk_top,exceptions,15
dsk_top,hold_slack_ns,0.075155
dsk_top,max_delays_ns,7.233
dsk_top,period_ns,7.233
dsk_top,power_mw,170.186
dsk_top,setup_slack_ns,0.527953
dsk_top,synth_cells,4428
dsk_top,timed_endpoints,7204
dsk_top,wire_length_um,766906
dsk_top_eco,bench_cycles_per_cell,4
dsk_top_eco,bench_latency_cycles,13
dsk_top_eco,cell_area_um2,126475
dsk_top_eco,core_area_um2,4.84854e+06
dsk_top_eco,die_area_um2,4.84854e+06
dsk_top_eco,die_aspect,2.30126
dsk_top_eco,eco_changed_pct,1.18982
dsk_top_eco,excepted_endpoints,1656
dsk_top_eco,exceptions,15
dsk_top_eco,hold_slack_ns,0.087968
dsk_top_eco,max_delays_ns,7.233
dsk_top_eco,period_ns,7.233
dsk_top_eco,power_mw,174.597
dsk_top_eco,setup_slack_ns,0.131442
dsk_top_eco,synth_cells,4173
dsk_top_eco,timed_endpoints,7121
dsk_top_eco,wire_length_um,1.11494e+06
