source [file dirname [info script]]/common.tcl

read_db $results/2_floorplan.odb

# supplies, with the periphery and the array of each SRAM on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and upright TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across each SRAM's Metal4 supply pins
define_pdn_grid -name banks -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset $macro_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 3_pdn
