source [file dirname [info script]]/common.tcl

# the routed DEF of the ECO is the layout itself; the database and the netlist are read from it
set eco $::env(ECO_DIR)
read_libraries
read_physical
read_def $::env(ECO_DEF)
write_db $eco/final.odb
write_verilog $eco/final.v
file copy -force $::env(ECO_DEF) $eco/final.def

# cells of the layout and the spares that remain free
set block [ord::get_db_block]
set cells 0
set spares 0
set used 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match spare_* [$inst getName]]} {
    incr spares
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} {
        incr used
      }
    }
  }
}
set file [open $eco/final.rpt w]
puts $file "stage eco_final"
puts $file "cells $cells"
puts $file "spare_cells $spares"
puts $file "spare_cells_used $used"
puts $file "runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]"
close $file
