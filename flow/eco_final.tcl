source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# the routed DEF of the ECO is the layout itself; the database and the netlist are read from it
set eco $::env(ECO_DIR)
read_libraries
read_physical
read_def $::env(ECO_DEF)
# the spliced layout checked by the router: faults on a net of the ECO, and its antennas. The
# check also lists faults of the release among other nets, which sign-off's rule deck judges
set names {}
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] \n] {
  if {[llength $line]} {
    dict set names [lindex $line 0] 1
  }
}
close $file
file delete $eco/final_drc.rpt
drt::check_drc -output_file $eco/final_drc.rpt
if {![file exists $eco/final_drc.rpt]} {
  error "eco: the router's check wrote no report"
}
set violations [router_faults_on $eco/final_drc.rpt $names]
set antennas 0
dict for {name value} $names {
  incr antennas [check_antennas -net $name]
}
puts "eco: the spliced layout has $violations router check faults and $antennas antenna faults on the ECO's [dict size $names] nets"
if {$violations || $antennas} {
  error "eco: the spliced layout fails the router's check, see $eco/final_drc.rpt"
}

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
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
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
puts $file "eco_nets [dict size $names]"
puts $file "router_check_faults $violations"
puts $file "antenna_faults $antennas"
puts $file "runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]"
close $file
