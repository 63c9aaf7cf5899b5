# the functional clocks with the core period cut to 4.0 ns, which the SRAM read paths alone exceed
create_clock -name core_clk -period 4.0 [get_ports core_clk]
create_clock -name up_clk -period 10.0 [get_ports up_clk]

# the test controls as in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
