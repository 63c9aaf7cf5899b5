# the functional constraints without the early cell derate, which the partitions' models keep
# inside their setup and hold tables
source constraints/ete_top_func.sdc
set_timing_derate -early -cell_delay 1.0
