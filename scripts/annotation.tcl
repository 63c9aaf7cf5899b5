# drivers of loaded nets without parasitics, which would time as ideal wires
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "report_parasitic_annotation was not read: [string range $text 0 200]"
  }
  set found {}
  set ::constant_unannotated {}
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
    set net [get_nets -quiet -of_objects $pin]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} {
      continue
    }
    # a tie cell's net never switches and lies on no timed path, so its parasitics change no
    # figure; such nets are counted and named in the log instead
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend ::constant_unannotated $name
      continue
    }
    lappend found $name
  }
  if {$count != $listed} {
    error "report_parasitic_annotation counts $listed unannotated drivers and lists $count"
  }
  if {[llength $::constant_unannotated]} {
    puts "parasitics: [llength $::constant_unannotated] tie cell outputs have none, such as [lindex $::constant_unannotated 0]"
  }
  return $found
}
