source [file dirname [info script]]/common.tcl

load_stage 4_gpl
set_routing_layers -signal $min_layer-$max_layer

# spare cells, after the scan chains are stitched so that none joins a chain
source $flow_dir/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_stage {}

# slow corner setup, hold at both corners
set timing $results/5_dpl_timing.rpt
tee -file $timing {report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
tee -file $timing -append {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3}
tee -file $timing -append {report_tns -digits 3}
tee -file $timing -append {report_wns -digits 3}
tee -file $timing -append {report_worst_slack -min -digits 3}
tee -file $timing -append {report_design_area}
report_units_by_slack $results/5_dpl_units.rpt

report_stage 5_dpl
save_stage 5_dpl
