# speed grade: the core clock's period and the port budgets
source constraints/grade.tcl

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# the top holds scan_mode low in functional mode, so the reset forcing is inactive
set_case_analysis 0 [get_ports scan_mode]
# the top holds scan_en low in functional mode, so every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival at the port registers
# the specification's fixed budgets of the speed grade by group (Port budgets), which make port-budgets
# holds this file and every routed top to. The top registers the hit bus, the reset and the result words at its end,
# but hit_ready, res_valid and res_ready pass through its gates, and the scan ports run to its own pins
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# hit bus and reset from the top
set hit_side [get_ports {rst_n hit_data* hit_kind* hit_valid}]
set_input_delay {*}$outside -max [budget hit max] $hit_side
set_input_delay {*}$outside -min [budget hit min] $hit_side
set_output_delay {*}$outside -max [budget hit_ready max] [get_ports hit_ready]
set_output_delay {*}$outside -min [budget hit_ready min] [get_ports hit_ready]

# result stream to the top
set_input_delay {*}$outside -max [budget res_ready max] [get_ports res_ready]
set_input_delay {*}$outside -min [budget res_ready min] [get_ports res_ready]
set result_side [get_ports {res_data* res_kind* res_valid}]
set_output_delay {*}$outside -max [budget result max] $result_side
set_output_delay {*}$outside -min [budget result min] $result_side

# scan chains
set_input_delay {*}$outside -max [budget scan_in max] [get_ports scan_in*]
set_input_delay {*}$outside -min [budget scan_in min] [get_ports scan_in*]
# scan_en is held low, so every chain head takes its functional input and no register samples
# scan_in (make scan-in-proof). The hold check stays, as a clocked port keeps it, and it is the
# check from which the flow's hold repair pads the chain heads for shift
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$outside -max [budget scan_out max] [get_ports scan_out*]
set_output_delay {*}$outside -min [budget scan_out min] [get_ports scan_out*]
