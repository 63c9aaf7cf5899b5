name,figure,value
ete_part,cell_area_um2,800089
ete_part,core_area_um2,2.02049e+06
ete_part,die_area_um2,2.0448e+06
ete_part,excepted_endpoints,8
ete_part,exceptions,8
ete_part,hold_slack_ns,0.021972
ete_part,period_ns,8.695
ete_part,power_mw,16.9217
ete_part,setup_slack_ns,0.664289
ete_part,synth_cells,29027
ete_part,timed_endpoints,57323
ete_part,wire_length_um,1.91631e+06
ete_top,bench_cycles,19831
ete_top,bench_windows_per_ms,1467
ete_top,cell_area_um2,371859
ete_top,core_area_um2,9.79796e+06
ete_top,die_area_um2,9.85138e+06
ete_top,excepted_endpoints,178
ete_top,exceptions,24
ete_top,hold_slack_ns,0.055157
ete_top,max_delays_ns,8
ete_top,period_ns,8.695
ete_top,power_mw,82.305
ete_top,setup_slack_ns,1.29746
ete_top,synth_cells,11804
ete_top,timed_endpoints,26112
ete_top,wire_length_um,1.68621e+06
ete_top_eco1,bench_cycles,19831
ete_top_eco1,bench_windows_per_ms,1467
ete_top_eco1,cell_area_um2,396778
ete_top_eco1,core_area_um2,9.79796e+06
ete_top_eco1,die_area_um2,9.85138e+06
ete_top_eco1,excepted_endpoints,172
ete_top_eco1,exceptions,24
ete_top_eco1,hold_slack_ns,0.037274
ete_top_eco1,max_delays_ns,8
ete_top_eco1,period_ns,8.695
ete_top_eco1,power_mw,108.785
ete_top_eco1,setup_slack_ns,0.736271
ete_top_eco1,synth_cells,12434
ete_top_eco1,timed_endpoints,26037
ete_top_eco1,wire_length_um,1.73703e+06
