source [file dirname [info script]]/common.tcl

set views $::env(VIEWS_DIR)
file mkdir $views
read_db $results/final.odb

# physical-only cells by their LEF class: fill and decap (spacers), well taps, end caps and
# antenna diodes
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      dict set physical [$master getName] [list [$master getType] 0]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $physical $master]} {
    dict set physical $master [list [lindex [dict get $physical $master] 0] [expr {[lindex [dict get $physical $master] 1] + 1}]]
  }
}

# the list that the manifest quotes, with the count of each in this level
set file [open $views/physical_cells.txt w]
foreach master [lsort [dict keys $physical]] {
  lassign [dict get $physical $master] type count
  puts $file [format "%-20s %-18s %7d" $master $type $count]
}
close $file

write_verilog $views/$design.v
write_verilog -remove_cells [dict keys $physical] $views/${design}_logic.v
