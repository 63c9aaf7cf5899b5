source [file dirname [info script]]/common.tcl

set views $::env(VIEWS_DIR)
file mkdir $views
set mode $::env(VIEW_MODE)
set sdc constraints/${design}_$mode.sdc

# every corner with its hand-off parasitics, so that each port budget counts from the
# register nearest the mean clock arrival at all three
set scenes {slow typ fast}
read_libraries $scenes
read_db $results/final.odb
foreach scene $scenes {
  read_spef -corner $scene $views/${design}_[dict get $corner_names $scene].spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $views/${design}_$mode.raw.sdc

# the driver is named without its library, so that each corner takes its own, and the
# writer's comments, which name the library files, are left out
set source [open $views/${design}_$mode.raw.sdc]
set text [read $source]
close $source
set target [open $views/${design}_$mode.sdc w]
puts $target "# $design $mode mode, from the final database with every port budget resolved"
foreach line [split $text \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  regsub {^(set_driving_cell\s.*)-library\s+\S+\s} $line {\1} line
  puts $target $line
}
close $target
file delete $views/${design}_$mode.raw.sdc

# the written file must stand alone and keep every kind of constraint that the mode sets
source [file dirname [info script]]/../scripts/check_standalone_sdc.tcl
set faults [standalone_sdc_faults $views/${design}_$mode.sdc $sdc]
if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  file rename -force $views/${design}_$mode.sdc $views/${design}_$mode.sdc.bad
  error "$views/${design}_$mode.sdc: [llength $faults] faults"
}
puts "$views/${design}_$mode.sdc stands alone"
