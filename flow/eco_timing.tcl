source [file dirname [info script]]/common.tcl

# the worst setup slack at slow and hold slack at slow and fast of the paths that the ECO
# changed: those to the registers whose data it changed and those through every net that it
# routed again, on the release layout and on the ECO layout, each extracted as sign-off does
set eco $::env(ECO_DIR)
set layout $::env(ECO_LAYOUT)
read_libraries
read_physical
read_def $layout
tee -variable ::sdc_log "read_sdc $::env(SDC_FILE)"
read_constraints_after_tree
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set nets {}
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] \n] {
  set name [lindex $line 0]
  if {$name ne "" && [$block findNet $name] ne "NULL" && ![string match spare_* $name]} {
    lappend nets $name
  }
}
close $file
set moved {}
set file [open $eco/plan.tcl]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "move"} {
    lappend moved [lindex $line 1]/[lindex $line 2]
  }
}
close $file

proc worst {scene side objects} {
  if {![llength $objects]} {
    return "none"
  }
  set paths [find_timing_paths -path_delay $side -scene $scene -group_path_count 1 -through $objects]
  if {![llength $paths]} {
    return "none"
  }
  format %.3f [expr {1e9 * [[lindex $paths 0] slack]}]
}

set net_objects [get_nets -quiet $nets]
set pin_objects [get_pins -quiet $moved]
puts "eco_timing: [llength $net_objects] of [llength $nets] nets and [llength $pin_objects] of [llength $moved] moved pins found"
set report [open $::env(ECO_REPORT) a]
foreach {label objects} [list "through the routed nets" $net_objects "through the moved pins" $pin_objects] {
  puts $report [format "%-8s %-24s setup slow %8s  hold slow %8s  hold fast %8s" $::env(ECO_LABEL) $label \
    [worst slow max $objects] [worst slow min $objects] [worst fast min $objects]]
}
close $report
