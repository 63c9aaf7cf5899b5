source [file dirname [info script]]/common.tcl

load_stage 3_pdn
set_routing_layers -signal $min_layer-$max_layer

# synthesis buffers come out while no clock tree stands, and timing-driven placement leaves
# the netlist alone, because its own repair kept some 40,000 um2 of buffers on paths with
# over 1 ns of slack. The repair below buffers what the limits need
remove_buffers
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# chains follow the placement, then scan_en and the long chain wires get buffers
stitch_scan_chains
estimate_parasitics -placement

# every port gets a buffer, and the test controls a tree, with the case analysis lifted
set cases [lift_case_analysis]
buffer_ports -inputs -outputs
repair_design
restore_case_analysis $cases
share_sram_ties

global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

global_connect
estimate_parasitics -placement
check_stage
report_stage 4_gpl
save_stage 4_gpl
