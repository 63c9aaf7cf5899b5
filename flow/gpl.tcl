source [file dirname [info script]]/common.tcl

load_stage 3_pdn
set_routing_layers -signal $min_layer-$max_layer

global_placement -timing_driven -density $place_density

# chains follow the placement, then scan_en and the long chain wires get buffers
stitch_scan_chains
estimate_parasitics -placement

# every port gets a buffer, and the test controls a tree, with the case analysis lifted
set cases [lift_case_analysis]
buffer_ports -inputs -outputs
repair_design
restore_case_analysis $cases

global_placement -incremental -timing_driven -density $place_density

global_connect
estimate_parasitics -placement
check_stage
report_stage 4_gpl
save_stage 4_gpl
