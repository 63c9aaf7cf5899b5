source [file dirname [info script]]/common.tcl

read_db $results/5_dpl.odb
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# the views are timed without the driving cells, which name the slow library
# and would count a port driver into every arc
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set target [open $results/abstract.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
