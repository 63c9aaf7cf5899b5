# drivers of loaded nets without parasitics, which would time as ideal wires
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "report_parasitic_annotation was not read: [string range $text 0 200]"
  }
  set found {}
  set count 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr count
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend found $name
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
      lappend found $name
    }
  }
  if {$count != $listed} {
    error "report_parasitic_annotation counts $listed unannotated drivers and lists $count"
  }
  return $found
}
