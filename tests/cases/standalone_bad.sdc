# libraries: sg13g2_stdcell_slow_1p08V_125C.lib -corner slow
# a written partition SDC that still sources the budget procedures, names the slow library at its
# drivers and has lost its loads and derates
source /opt/signoff/sdc.tcl
current_design ete_part
create_clock -name core_clk -period 8.695000 [get_ports {clk}]
set_clock_uncertainty -setup 0.260000 core_clk
set_clock_uncertainty -hold 0.050000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_input_delay 5.217000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {rst_n}]
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {rst_n}]
set_output_delay 4.347500 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {hit_ready}]
set_output_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {hit_ready}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} [get_ports {rst_n}]
