# shift clock from the tester on the core clock port
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_mode is high while the chains shift and forces the reset inactive, so no reset can clear a chain
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high while the chains shift, which selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival at the port registers
# the specification's fixed budgets of the speed grade by group (Port budgets), the same as in the functional mode,
# since the top's delays do not scale with the period
source /opt/signoff/sdc.tcl
source constraints/grade.tcl
set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max [budget scan_in max] [get_ports scan_in*]
set_input_delay {*}$outside -min [budget scan_in min] [get_ports scan_in*]
set_output_delay {*}$outside -max [budget scan_out max] [get_ports scan_out*]
set_output_delay {*}$outside -min [budget scan_out min] [get_ports scan_out*]

# functional ports, which stay timed while the chains shift
set hit_side [get_ports {rst_n hit_data* hit_kind* hit_valid}]
set_input_delay {*}$outside -max [budget hit max] $hit_side
set_input_delay {*}$outside -min [budget hit min] $hit_side
set_output_delay {*}$outside -max [budget hit_ready max] [get_ports hit_ready]
set_output_delay {*}$outside -min [budget hit_ready min] [get_ports hit_ready]
set_input_delay {*}$outside -max [budget res_ready max] [get_ports res_ready]
set_input_delay {*}$outside -min [budget res_ready min] [get_ports res_ready]
set result_side [get_ports {res_data* res_kind* res_valid}]
set_output_delay {*}$outside -max [budget result max] $result_side
set_output_delay {*}$outside -min [budget result min] $result_side
