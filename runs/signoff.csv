name,figure,value
ete_part,cell_area_um2,806885
ete_part,core_area_um2,2.02049e+06
ete_part,die_area_um2,2.0448e+06
ete_part,excepted_endpoints,8
ete_part,exceptions,8
ete_part,hold_slack_ns,0.063279
ete_part,period_ns,8.695
ete_part,power_mw,16.895
ete_part,setup_slack_ns,0.853275
ete_part,synth_cells,29639
ete_part,timed_endpoints,57302
ete_part,wire_length_um,2.05672e+06
ete_part_125,cell_area_um2,809484
ete_part_125,core_area_um2,2.02049e+06
ete_part_125,die_area_um2,2.0448e+06
ete_part_125,excepted_endpoints,8
ete_part_125,exceptions,8
ete_part_125,hold_slack_ns,0.035093
ete_part_125,period_ns,8
ete_part_125,power_mw,18.7108
ete_part_125,setup_slack_ns,0.078627
ete_part_125,synth_cells,29996
ete_part_125,timed_endpoints,57302
ete_part_125,wire_length_um,2.04032e+06
ete_part_compact,cell_area_um2,806867
ete_part_compact,core_area_um2,1.58011e+06
ete_part_compact,die_area_um2,1.60161e+06
ete_part_compact,excepted_endpoints,8
ete_part_compact,exceptions,8
ete_part_compact,hold_slack_ns,0.040082
ete_part_compact,period_ns,8.695
ete_part_compact,power_mw,16.9494
ete_part_compact,setup_slack_ns,0.819221
ete_part_compact,synth_cells,29639
ete_part_compact,timed_endpoints,57302
ete_part_compact,wire_length_um,2.04296e+06
ete_top,bench_cycles,19838
ete_top,bench_windows_per_ms,1466
ete_top,cell_area_um2,383147
ete_top,core_area_um2,9.79796e+06
ete_top,die_area_um2,9.85138e+06
ete_top,excepted_endpoints,172
ete_top,exceptions,24
ete_top,hold_slack_ns,0.052081
ete_top,max_delays_ns,8
ete_top,period_ns,8.695
ete_top,power_mw,82.637
ete_top,setup_slack_ns,1.12493
ete_top,synth_cells,12384
ete_top,timed_endpoints,26521
ete_top,wire_length_um,1.74877e+06
ete_top_125,bench_cycles,19838
ete_top_125,bench_windows_per_ms,1466
ete_top_125,cell_area_um2,384036
ete_top_125,core_area_um2,9.79796e+06
ete_top_125,die_area_um2,9.85138e+06
ete_top_125,excepted_endpoints,172
ete_top_125,exceptions,24
ete_top_125,hold_slack_ns,0.048022
ete_top_125,max_delays_ns,8
ete_top_125,period_ns,8
ete_top_125,power_mw,91.4748
ete_top_125,setup_slack_ns,0.437848
ete_top_125,synth_cells,12394
ete_top_125,timed_endpoints,26521
ete_top_125,wire_length_um,1.73235e+06
ete_top_compact,bench_cycles,19838
ete_top_compact,bench_windows_per_ms,1466
ete_top_compact,cell_area_um2,380821
ete_top_compact,core_area_um2,7.76492e+06
ete_top_compact,die_area_um2,7.81249e+06
ete_top_compact,excepted_endpoints,172
ete_top_compact,exceptions,24
ete_top_compact,hold_slack_ns,0.039795
ete_top_compact,max_delays_ns,8
ete_top_compact,period_ns,8.695
ete_top_compact,power_mw,82.5832
ete_top_compact,setup_slack_ns,0.577351
ete_top_compact,synth_cells,12384
ete_top_compact,timed_endpoints,26521
ete_top_compact,wire_length_um,1.63236e+06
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
