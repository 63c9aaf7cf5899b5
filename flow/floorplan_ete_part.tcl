source [file dirname [info script]]/common.tcl
source $results/outline.tcl

read_physical
read_libraries slow
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

initialize_floorplan -die_area $outline_die -core_area $outline_core -site CoreSite
make_layer_tracks
lassign $outline_die - - die_width die_height
lassign $outline_core core_left core_bottom core_right core_top

# log banks along the north edge, pins down toward the logic
set banks [instances_of RM_IHPSG13_2P_512x32*]
if {[llength $banks] != 2} {
  error "expected two log banks, found [llength $banks]"
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
set bank_y [expr {$core_top - $bank_height}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $core_left $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list [expr {$core_right - $bank_width}] $bank_y] -orientation R0 -exact
foreach bank $banks {
  $bank setPlacementStatus FIRM
}
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins on the south edge: hits west, clock in the middle, results east, test and reset last
set hit_pins [concat [bus_bits hit_valid] [bus_bits hit_kind] [bus_bits hit_data] [bus_bits hit_ready]]
set result_pins [concat [bus_bits res_valid] [bus_bits res_kind] [bus_bits res_data] [bus_bits res_ready]]
set control_pins [concat [bus_bits rst_n] [bus_bits scan_en] [bus_bits scan_mode]]
foreach bit [bus_bits scan_in] {
  set index [string range $bit [string first \[ $bit] end]
  lappend control_pins $bit scan_out$index
}

set quarter [expr {$die_width / 4}]
set hit_start [expr {$quarter - $pin_pitch * ([llength $hit_pins] - 1) / 2}]
set result_start [expr {3 * $quarter - $pin_pitch * ([llength $result_pins] - 1) / 2}]
set control_start [expr {$result_start + $pin_pitch * [llength $result_pins] + $control_gap}]
place_pin_row $hit_pins $pin_layer south $hit_start $pin_pitch
place_pin_row [bus_bits clk] $pin_layer south [expr {$die_width / 2}] $pin_pitch
place_pin_row $result_pins $pin_layer south $result_start $pin_pitch
place_pin_row $control_pins $pin_layer south $control_start $pin_pitch

check_pins_placed [concat $hit_pins [bus_bits clk] $result_pins $control_pins]
swap_scan_flops
report_stage 2_floorplan 0
save_stage 2_floorplan
