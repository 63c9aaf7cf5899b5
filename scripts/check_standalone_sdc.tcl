# what keeps a written SDC from standing alone: a sourced file, a tool or kit path, a library
# name, or a kind of constraint that the mode's own SDC sets and the written one lacks
proc standalone_sdc_faults {written given} {
  set faults {}
  foreach name [list $written $given] {
    if {![file readable $name]} {
      error "cannot read $name"
    }
  }
  set file [open $written]
  set text [read $file]
  close $file
  set file [open $given]
  set source [read $file]
  close $file

  set named {}
  foreach pattern {{^\s*source\M} {/opt/} {\$::env} {-library\M} {\.lib\M}} {
    foreach line [regexp -all -inline -line -- "^.*$pattern.*$" $text] {
      dict set named [string range [string trim $line] 0 100] 1
    }
  }
  foreach line [dict keys $named] {
    lappend faults "names a file or library: $line"
  }
  foreach command [lsort -unique [regexp -all -inline -line {^\s*(?:create_clock|set_[a-z_]+)(?=\s)} $source]] {
    set command [string trim $command]
    if {![regexp -line "^$command\\M" $text]} {
      lappend faults "has no $command, which $given sets"
    }
  }
  return $faults
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[llength $argv] != 2} {
    puts stderr "usage: tclsh [info script] WRITTEN.sdc MODE.sdc"
    exit 2
  }
  lassign $argv written given
  if {[catch {standalone_sdc_faults $written $given} faults]} {
    puts "standalone_sdc $written: ERROR, $faults"
    exit 2
  }
  foreach fault $faults {
    puts "  $fault"
  }
  if {[llength $faults]} {
    puts "standalone_sdc $written: FAIL, [llength $faults] faults"
    exit 1
  }
  puts "standalone_sdc $written: PASS"
}
