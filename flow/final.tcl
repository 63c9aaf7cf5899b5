source [file dirname [info script]]/common.tcl

load_stage 9_fill
read_constraints_after_tree
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
save_stage final
write_sdc $results/final.sdc

# the database and the DEF are written first, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
check_stage {}
report_clock_tree $results/final_clock.rpt {slow fast} [partition_arrivals [instances_of ete_part]]
report_stage_timing final
report_stage final
