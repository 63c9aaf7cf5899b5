set label "handoff_timing $::env(HANDOFF_LABEL)"
set figure $::env(HANDOFF_FIGURE)
set signoff $::env(HANDOFF_SIGNOFF)
set limit [expr {$::env(HANDOFF_LIMIT_PS) * 1e-3}]

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# the sign-off figure, and the same files behind it as behind the views
proc signoff_figure {text name} {
  if {![regexp "\"$name\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
    error "the sign-off report has no figure $name"
  }
  return $value
}

proc check_signed {text path} {
  set name [file tail $path]
  if {![regexp "\"(\[^\"\]*/)?[string map {. \\.} $name]\":\\s*\"(\[0-9a-f\]{64})\"" $text -> folder signed]} {
    error "the sign-off report lists no input $name"
  }
  set hash [lindex [exec sha256sum $path] 0]
  if {$hash ne $signed} {
    error "$path is not the file that sign-off judged"
  }
}

# the sign-off run's slack at each endpoint, {max|min} {pin ns}, from its table of
# timing facts, whose slack lines are: slack, side, check, port, ns, endpoint, startpoint
proc signoff_endpoints {name} {
  set ends {max {} min {}}
  foreach line [split [read_text $name] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      error "unread line in $name: $line"
    }
    lassign $fields -> side check port slack pin
    if {![dict exists $ends $side $pin] || $slack < [dict get $ends $side $pin]} {
      dict set ends $side $pin $slack
    }
  }
  if {![dict size [dict get $ends max]] || ![dict size [dict get $ends min]]} {
    error "$name lists no endpoint slack"
  }
  return $ends
}

proc own_endpoints {} {
  set ends {max {} min {}}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [string map {\\ {}} [get_full_name [$end pin]]]
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $ends $side $pin] || $slack < [dict get $ends $side $pin]} {
        dict set ends $side $pin $slack
      }
    }
  }
  return $ends
}

source [file dirname [info script]]/annotation.tcl

if {[catch {
  foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $signoff \
    $::env(HANDOFF_ENDPOINTS)] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  set report [read_text $signoff]
  foreach path $::env(HANDOFF_SIGNED) {
    check_signed $report $path
  }
  set signed_setup [signoff_figure $report setup_slack_${figure}_ns]
  set signed_hold [signoff_figure $report hold_slack_${figure}_ns]
  set signed_ends [signoff_endpoints $::env(HANDOFF_ENDPOINTS)]

  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]"
  }

  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no constrained path was timed (worst slack $value)"
    }
  }
  set own_ends [own_endpoints]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $::env(HANDOFF_REPORT)
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 >> $::env(HANDOFF_REPORT)
} message]} {
  puts "$label: ERROR, $message"
  exit 2
}

# the worst slacks against the sign-off figures, then every endpoint against its own
set setup_difference [expr {$setup - $signed_setup}]
set hold_difference [expr {$hold - $signed_hold}]
set faults {}
if {abs($setup_difference) > $limit || abs($hold_difference) > $limit} {
  lappend faults "worst slack"
}
set compared 0
set furthest {0.0 none}
foreach side {max min} {
  set signed [dict get $signed_ends $side]
  set own [dict get $own_ends $side]
  foreach pin [dict keys $signed] {
    if {![dict exists $own $pin]} {
      lappend faults "$side $pin untimed"
      continue
    }
    set difference [expr {[dict get $own $pin] - [dict get $signed $pin]}]
    if {abs($difference) > abs([lindex $furthest 0])} {
      set furthest [list $difference "$side $pin"]
    }
    if {abs($difference) > $limit} {
      lappend faults [format "%s %s %+.1f ps" $side $pin [expr {$difference * 1e3}]]
    }
    incr compared
  }
  foreach pin [dict keys $own] {
    if {![dict exists $signed $pin]} {
      lappend faults "$side $pin timed here only"
    }
  }
}

set figures [format "setup %.4f ns against %.4f (%+.1f ps), hold %.4f ns against %.4f (%+.1f ps), %d endpoints, furthest %+.1f ps (%s)" \
  $setup $signed_setup [expr {$setup_difference * 1e3}] $hold $signed_hold [expr {$hold_difference * 1e3}] \
  $compared [expr {[lindex $furthest 0] * 1e3}] [lindex $furthest 1]]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  puts "$label: FAIL, [llength $faults] differences, $figures"
  exit 1
}
puts "$label: PASS, $figures"
