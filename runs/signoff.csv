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
