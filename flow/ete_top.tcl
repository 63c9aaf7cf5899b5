# floorplan, with the band's core frozen at RTL freeze
set utilization 0.52
set band_core_height 321.3
set core_margin {4.80 3.78}
set channel {39.84 37.8}
set die_margin {39.84 37.8}
set die_ratio 1.2
set sram_masters {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_halo {10.08 11.34}
set partition_halo {1.92 3.78}
# share of each channel and margin closed to its own layers. The router packs wires at the
# layers' 0.42 um minimum pitch, off the 0.48 um tracks that the half-track rule counts, so
# 44% of the width left open holds at most half of those tracks
set channel_strip 0.56
set bus_depth 26.0
set bus_rows 6
set bus_pitch 28.8
set bus_gap 12.0
set channel_relief 0.6
set side_pin_layer Metal5
set side_pin_pitch 3.36
set south_pin_layer Metal4
set south_pin_pitch 3.84
set clock_pin_offset 10.0

# scan
set clock_ports {core_clk core_clk up_clk up_clk}
set sync_first_stage {*.meta*}
set scan_first 16
set scan_clocks {core_clk up_clk}
set scan_column 40.0

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 50.4
set macro_strap_width 1.8
set macro_strap_pitch 15.0
set macro_strap_offset 2.0
set die_strap_width 10.0
set die_strap_pitch 100.8
# release 1.3's grid stays as signed off. Its straps in the ways fall into their closed parts,
# but for the channel repair's strap in the east margin's open part
set strap_free_openings 0

# placement
set place_density 0.60
# every repair of the top holds nets to a 1.5 ns edge, where Liberty allows 2.5 ns. Repairs size
# by slack alone, and a wire across the band with slack at the top kept drive-1 and drive-2 cells
# that took the results' share of a partition's port budget (runs/release_1.3.rst)
set repair_slew 1.5

# spare cells, every input tied low but those of the spare_high cells, so that the flop
# stays in reset with its clock low
set spare_share 0.0188
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_sdfrbpq_1}
set spare_high {sg13g2_nand2_1 sg13g2_a21oi_1}

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_cluster_size 8
# at 250 um, 203 of the 716 leaves of release 1.6 drove four sinks or fewer, with every leaf's
# slew at its registers under 76 ps
set clock_cluster_diameter 400
set clock_trunk_layers Metal5-TopMetal1
set trunk_buffer sg13g2_buf_8
set trunk_spacing 600.0
set trunk_run_depth 20.0
set branch_run_depth 8.0
set tap_delay_buffer sg13g2_buf_2
set hold_margin 0.06
set sram_hold_margin 0.1

# routing
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_margin 10
# every path meets at global route, where the full setup repair still added some 225 buffers
# and 300 new sizes (release 1.6), so it changes only the cells of paths that fail
set route_repair_failing_only 1
set route_slack_limit -0.1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set min_layer Metal2
set max_layer TopMetal1

# routed ECO
set eco_setup_margin 0.110
set eco_hold_margin 0.035

# pictures
set picture_width 800
