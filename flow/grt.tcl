source [file dirname [info script]]/common.tcl

load_stage 6_cts
read_constraints_after_tree
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $results/7_grt_congestion.rpt
estimate_parasitics -global_routing
set cases [lift_case_analysis]
repair_limit_misses
if {$route_repair_failing_only} {
  repair_setup_hold {*}$::env(FAILING_ONLY_OPTIONS)
} else {
  repair_setup_hold
}
restore_case_analysis $cases

global_route -start_incremental
detailed_placement
global_route -end_incremental
# a net across a partition's edge is judged by the antenna figures of the abstract's pin
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose
global_connect
write_guides $results/7_grt.guide

estimate_parasitics -global_routing
check_stage {}
set antennas [check_antennas -report_file $results/7_grt_antenna.rpt]
report_clock_tree $results/7_grt_clock.rpt {slow fast} [partition_arrivals [instances_of ete_part]]
report_stage_timing 7_grt
report_stage 7_grt 1 [list antenna_violations $antennas]
save_stage 7_grt
