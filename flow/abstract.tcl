source [file dirname [info script]]/common.tcl

set stage $::env(VIEW_STAGE)
read_db $results/$stage.odb
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# the views are timed without the driving cells, which name the slow library and would
# count a port driver into every arc, and without the test cases and the false paths that
# rest on them, so that the scan paths keep their checks for the top's shift mode
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set target [open $results/abstract.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis|set_false_path)\M} $line]} {
    puts $target $line
  }
}
close $target
