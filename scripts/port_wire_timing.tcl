source [file dirname [info script]]/flat_design.tcl

set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)
set label "port_wire_timing $mode $corner"

# partition pins whose wires pass through gates in the top, and which side of the budget they take
set wires {hit_ready output res_valid output res_ready input}

# the outside share of the period that the partition's constraints give each direction
proc partition_budgets {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach name {period input_share output_share} {
    if {![regexp -line "^set $name (\[0-9.\]+)\$" $text -> value]} {
      error "$sdc sets no $name"
    }
    set $name $value
  }
  dict create input [expr {$input_share * $period}] output [expr {$output_share * $period}]
}

# the worst path through any of the pins, as {slack partition}
proc worst_through {pins delay} {
  set worst {}
  foreach pin $pins {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      error "no timed path through [get_full_name $pin] ($delay)"
    }
    set slack [expr {[tcl::mathfunc::min {*}[lmap end $ends {$end slack}]] * 1e9}]
    if {abs($slack) > 1e6} {
      error "the path through [get_full_name $pin] ($delay) is unconstrained"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [lindex [split [get_full_name $pin] /] 0]]
    }
  }
  return $worst
}

if {[catch {
  set budgets [partition_budgets $::env(CHECK_PART_SDC)]
  set partitions [load_flat_design]
  read_mode_constraints $::env(CHECK_SDC)
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]"
  }

  close [open $report w]
  set lines {}
  set worst_setup {}
  set worst_hold {}
  foreach {wire direction} $wires {
    set pins [lmap partition $partitions {get_pins $partition/$wire}]
    lassign [worst_through $pins max] setup setup_partition
    lassign [worst_through $pins min] hold hold_partition
    foreach pin $pins {
      tee -quiet -file $report -append "report_checks -through [get_full_name $pin] -path_delay max -format full_clock_expanded -digits 3"
      tee -quiet -file $report -append "report_checks -through [get_full_name $pin] -path_delay min -format full_clock_expanded -digits 3"
    }
    lappend lines [format "port_wire %s %s %s: %s budget %.3f ns, setup %.3f ns (%s), hold %.3f ns (%s)" \
      $mode $corner $wire $direction [dict get $budgets $direction] $setup $setup_partition $hold $hold_partition]
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
} message]} {
  puts "$label: ERROR, $message"
  exit 2
}

foreach line $lines {
  puts $line
}
set figures [format "worst setup %.3f ns, hold %.3f ns through %s of %d partitions, %s" \
  $worst_setup $worst_hold [join [dict keys $wires] {, }] [llength $partitions] $::parasitics]
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "$label: FAIL, $figures"
  exit 1
}
puts "$label: PASS, $figures"
