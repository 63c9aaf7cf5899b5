source [file dirname [info script]]/common.tcl

# one corner a session, so that no view takes another corner's delays
set corner [dict get $corner_names $::env(VIEW_CORNER)]
read_corner_libraries $corner
read_db $results/5_dpl.odb
read_sdc $results/abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
