# share of the period taken outside the partition at each port
set input_share 0.60
set output_share 0.50

# capture clock from the tester on the core clock port, pulsed at the shift rate
set period 40.0
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_mode stays high through the capture cycle and forces the reset inactive, so no reset can clear the captured state
set_case_analysis 1 [get_ports scan_mode]
# scan_en is low for the capture cycle, so every flop takes its functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# hit bus and reset from the top
set hit_side [get_ports {rst_n hit_data* hit_kind* hit_valid}]
set_input_delay {*}$outside -max [expr {$input_share * $period}] $hit_side
set_input_delay {*}$outside -min 0.0 $hit_side
set_output_delay {*}$outside -max [expr {$output_share * $period}] [get_ports hit_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready]

# result stream to the top
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set result_side [get_ports {res_data* res_kind* res_valid}]
set_output_delay {*}$outside -max [expr {$output_share * $period}] $result_side
set_output_delay {*}$outside -min 0.0 $result_side

# scan chains, which hold their last bit through the capture cycle
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$output_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
