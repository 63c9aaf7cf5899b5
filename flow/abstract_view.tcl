source [file dirname [info script]]/common.tcl

# one corner a session, so that no view takes another corner's delays
set corner [dict get $corner_names $::env(VIEW_CORNER)]
set stage $::env(VIEW_STAGE)
read_corner_libraries $corner
read_db $results/$stage.odb
source $platform/setRC.tcl
# the final views of both levels take the hand-off parasitics of the corner
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {$stage ni {4_gpl 5_dpl}}]
read_sdc $results/abstract.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
