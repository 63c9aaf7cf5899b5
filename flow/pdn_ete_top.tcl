source [file dirname [info script]]/common.tcl

read_db $results/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the band's grid as in a partition, under TopMetal2 straps across the die, which take
# their pins where they meet the west and east edges at the die's ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $die_strap_width -pitch $die_strap_pitch \
  -spacing [expr {$die_strap_pitch / 2 - $die_strap_width}] -offset [expr {$die_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the partitions' TopMetal1 supply pins, joined from the straps above
define_pdn_grid -name partitions -macro -cells ete_part
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

define_pdn_grid -name srams -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset $macro_strap_offset
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# no TopMetal1 strap of the core grid in the open parts of the vertical ways, because
# its vias down to the rails would close every layer under it there
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set keep_out {}
if {$strap_free_openings} {
  foreach opening [channel_openings] {
    lassign $opening left bottom right top
    lappend keep_out [odb::dbObstruction_create $block $layer [expr {round($left * $unit)}] [expr {round($bottom * $unit)}] \
      [expr {round($right * $unit)}] [expr {round($top * $unit)}]]
  }
}
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# the closed halves of the channels and margins, once the grid's vias stand in them
close_channel_strips

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 3_pdn
