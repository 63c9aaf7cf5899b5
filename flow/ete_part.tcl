# floorplan, with the core frozen at RTL freeze
set utilization 0.52
set core_size {1649.76 1224.72}
set core_margin {4.80 3.78}
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_halo {10.08 11.34}
set pin_layer Metal4
set pin_pitch 3.84
set control_gap 23.04

# scan
set clock_ports {core_clk clk}
set sync_first_stage {*.meta*}
set scan_first 0
set scan_clocks {core_clk core_clk core_clk core_clk}
set scan_column 40.0

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 50.4
set macro_strap_width 1.8
set macro_strap_pitch 15.0
set macro_strap_offset 2.0

# placement
set place_density 0.70

# spare cells, every input tied low but those of the spare_high cells, so that the flop
# stays in reset with its clock low
set spare_share 0.0175
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_sdfrbpq_1}
set spare_high {sg13g2_nand2_1 sg13g2_a21oi_1}

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_cluster_diameter 250
set clock_trunk_layers Metal4-Metal5
set hold_margin 0.075
set sram_hold_margin 0.1

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
# the partition keeps the full setup repair on global routes of its signed-off layout
set route_repair_failing_only 0
set route_slack_limit -0.1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set min_layer Metal2
set max_layer Metal5

# routed ECO
set eco_setup_margin 0.055
set eco_hold_margin 0.020

# pictures
set picture_width 600
