# speed grade: the core clock's period
source constraints/grade.tcl

# core clock from the die's clock pad
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# uplink clock
create_clock -name up_clk -period 10.0 [get_ports up_clk]
set_clock_uncertainty -setup 0.30 [get_clocks up_clk]
set_clock_uncertainty -hold 0.05 [get_clocks up_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# the tester holds scan_mode low in functional mode, so the reset synchronizers work
set_case_analysis 0 [get_ports scan_mode]
# the tester holds scan_en low in functional mode, so every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set up_outside [at_mean_arrival up_clk]

# front-end links
set links [get_ports {link*_data* link*_valid}]
set_input_delay {*}$core_outside -max 3.5 $links
set_input_delay {*}$core_outside -min 0.0 $links

# record bus
# rec_ready comes back over the board path of the record words and gets their 4.5 ns
set records [get_ports {rec_data* rec_valid}]
set_output_delay {*}$up_outside -max 4.5 $records
set_output_delay {*}$up_outside -min 0.0 $records
set_input_delay {*}$up_outside -max 4.5 [get_ports rec_ready]
set_input_delay {*}$up_outside -min 0.0 [get_ports rec_ready]

# scan chains, with the link and record budgets
# bits 0 to 15 are the partitions' chains, bit 16 the top's core chain and bit 17 its uplink chain
set core_scan_in [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
}]
set core_scan_out [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
}]
set_input_delay {*}$core_outside -max 3.5 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4.5 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$up_outside -max 3.5 [get_ports {scan_in[17]}]
set_input_delay {*}$up_outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$up_outside -max 4.5 [get_ports {scan_out[17]}]
set_output_delay {*}$up_outside -min 0.0 [get_ports {scan_out[17]}]

# asynchronous resets
# core_rst_n and up_rst_n assert at any time and are released through each domain's reset
# synchronizer, and the bound keeps an assertion within one core period at every synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n up_rst_n}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n up_rst_n}]

# clock crossings
# the asynchronous clocks meet only at the uplink FIFO's Gray pointers and reset handshake
# flags, each into a two-stage synchronizer, and the bound keeps the bits of a pointer within
# one period of either clock
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks up_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks up_clk] -to [get_clocks core_clk]
# hold is not checked between the asynchronous clocks, because a synchronizer's first stage
# absorbs any race
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks up_clk]
set_false_path -hold -from [get_clocks up_clk] -to [get_clocks core_clk]
