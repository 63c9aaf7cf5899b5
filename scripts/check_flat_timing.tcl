source [file dirname [info script]]/flat_design.tcl

set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)
set label "flat_timing $mode $corner"

if {[catch {
  load_flat_design
  read_mode_constraints $::env(CHECK_SDC)
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]"
  }

  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_total [sta::total_negative_slack -max]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no constrained path was timed (worst slack $value)"
    }
  }

  tee -quiet -file $report {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3}
  tee -quiet -file $report -append {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3}
} message]} {
  puts "$label: ERROR, $message"
  exit 2
}

set figures [format "setup %.3f ns (total %.3f), hold %.3f ns, %s" $setup $setup_total $hold $::parasitics]
if {$setup < 0 || $hold < 0} {
  puts "$label: FAIL, $figures"
  exit 1
}
puts "$label: PASS, $figures"
