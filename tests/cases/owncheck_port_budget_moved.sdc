# partition budgets as a file might drift from the specification: hit_ready's -max at 6.7 ns
# where the specification gives 6.6 ns
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set hit_side [get_ports {rst_n hit_data* hit_kind* hit_valid}]
set_input_delay {*}$outside -max 4.9 $hit_side
set_input_delay {*}$outside -min -0.3 $hit_side
set_output_delay {*}$outside -max 6.7 [get_ports hit_ready]
set_output_delay {*}$outside -min -0.05 [get_ports hit_ready]
