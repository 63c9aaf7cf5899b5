# the functional constraints, with every path through the partitions' hit_ready, res_valid and
# res_ready pins held to 2.0 ns from clock to capture, which each of these wires exceeds
source constraints/ete_top_func.sdc
set_max_delay 2.0 -through [get_pins {u_part*/hit_ready u_part*/res_valid u_part*/res_ready}]
