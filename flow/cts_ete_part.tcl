source [file dirname [info script]]/common.tcl

load_stage 5_dpl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers

# one tree from the clock pin, in the buffers that the product allows; leaf clusters of
# eight because every pin of the library drives eight at most
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}$::env(CTS_OPTIONS)
assign_trunk_rule [clock_trunk_nets]

read_constraints_after_tree
repair_after_tree
global_connect

estimate_parasitics -placement
check_stage {}
report_clock_tree $results/6_cts_clock.rpt
report_stage_timing 6_cts
report_stage 6_cts
save_stage 6_cts
