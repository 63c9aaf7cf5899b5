# the functional constraints, with hit_ready's output budget cut to 1.0 ns, below the departure
# that the routed top takes, and the hit bus's -min raised to 0.5 ns, above its earliest arrival
source constraints/ete_part_func.sdc
set_output_delay {*}$outside -max 1.0 [get_ports hit_ready]
set_input_delay {*}$outside -min 0.5 $hit_side
