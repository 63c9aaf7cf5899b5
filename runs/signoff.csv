name,figure,value
ete_part,cell_area_um2,825323
ete_part,core_area_um2,2.02049e+06
ete_part,die_area_um2,2.0448e+06
ete_part,excepted_endpoints,0
ete_part,exceptions,4
ete_part,hold_slack_ns,0.056309
ete_part,period_ns,8.695
ete_part,power_mw,22.4641
ete_part,setup_slack_ns,1.23673
ete_part,synth_cells,31298
ete_part,timed_endpoints,40379
ete_part,wire_length_um,2.09943e+06
ete_top,bench_cycles,19831
ete_top,bench_windows_per_ms,1467
ete_top,cell_area_um2,402877
ete_top,core_area_um2,9.79796e+06
ete_top,die_area_um2,9.85138e+06
ete_top,excepted_endpoints,116
ete_top,exceptions,16
ete_top,hold_slack_ns,0.076677
ete_top,max_delays_ns,8
ete_top,period_ns,8.695
ete_top,power_mw,106.436
ete_top,setup_slack_ns,1.14772
ete_top,synth_cells,12399
ete_top,timed_endpoints,17844
ete_top,wire_length_um,1.72027e+06
