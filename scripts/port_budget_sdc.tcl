set build $::env(CHECK_BUILD)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set label "port_budget_sdc $::env(CHECK_MODE)"

if {[catch {
  set files [list $::env(CHECK_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(CHECK_KIT)/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib $build/ete_part/final.v $::env(CHECK_PART_SDC)]
  foreach file $files {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  read_liberty [lindex $files 0]
  read_liberty [lindex $files 1]
  read_verilog [lindex $files 2]
  link_design ete_part
  # read before the tree, so that every budget is written back as a number without a reference pin
  read_sdc [lindex $files 3]
  write_sdc -digits 4 $::env(CHECK_WRITTEN)
} message]} {
  puts "$label: ERROR, $message"
  exit 2
}
puts "$label: [lindex $files 3] written to $::env(CHECK_WRITTEN)"
