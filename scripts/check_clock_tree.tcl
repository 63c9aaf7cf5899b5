source [file dirname [info script]]/flat_design.tcl

# the specification's targets: core insertion from the pad, and skew in each domain
set insertion_limit 6.0
set skew_limit 0.7
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
  source $::env(CHECK_LIMITS)
}
set label "clock_tree $corner"

# late arrivals of the rising edge at each register clock pin of the clock, flops and macros apart
proc sink_arrivals {clock} {
  set head "($clock ^) r "
  set sinks {flops {} macros {}}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set kind [expr {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] ? "flops" : "macros"}]
    tee -quiet -variable text "report_arrival -digits 4 {$name}"
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      # a two-port SRAM's other clock pin
      if {$kind eq "macros"} {
        continue
      }
      error "no rising arrival of $clock at $name"
    }
    dict lappend sinks $kind [list $late $name]
  }
  return $sinks
}

if {[catch {
  load_flat_design
  read_mode_constraints $::env(CHECK_SDC)

  set faults {}
  set counted 0
  set lines {}
  foreach clock {core_clk up_clk} {
    set sinks [sink_arrivals $clock]
    set flops [lsort -real -index 0 [dict get $sinks flops]]
    set macros [lsort -real -index 0 [dict get $sinks macros]]
    if {![llength $flops]} {
      error "$clock reaches no flop"
    }
    incr counted [llength $flops]
    lassign [lindex $flops 0] early_time early_pin
    lassign [lindex $flops end] late_time late_pin
    set skew [expr {$late_time - $early_time}]
    set insertion $late_time
    if {[llength $macros] && [lindex $macros end 0] > $insertion} {
      set insertion [lindex $macros end 0]
    }
    lappend lines [format "%-8s %5d flops %.3f to %.3f ns, skew %.3f ns (%s to %s)" \
      $clock [llength $flops] $early_time $late_time $skew $early_pin $late_pin]
    if {[llength $macros]} {
      lappend lines [format "%-8s %5d macros %.3f to %.3f ns" $clock [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
    }
    if {$skew > $skew_limit} {
      lappend faults [format "%s skew %.3f ns over %.2f" $clock $skew $skew_limit]
    }
    if {$clock eq "core_clk" && $insertion > $insertion_limit} {
      lappend faults [format "%s insertion %.3f ns over %.2f" $clock $insertion $insertion_limit]
    }
    dict set figures $clock [list $insertion $skew]
  }

  # every flop of the hierarchy but the spares, whose clock is tied low, is a sink of one of
  # the two clocks
  set all_flops 0
  set spares 0
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*df*"] {
    if {[string match spare_* [get_name $cell]]} {
      incr spares
    } else {
      incr all_flops
    }
  }
  lappend lines "$spares spare flops left out"
  if {$all_flops != $counted} {
    lappend faults "$counted flops reached by the clocks of $all_flops in the netlists"
  }
} message]} {
  puts "$label: ERROR, $message"
  exit 2
}

foreach line $lines {
  puts $line
}
lassign [dict get $figures core_clk] core_insertion core_skew
lassign [dict get $figures up_clk] up_insertion up_skew
set summary [format "core_clk insertion %.3f ns, skew %.3f ns; up_clk insertion %.3f ns, skew %.3f ns; %s" \
  $core_insertion $core_skew $up_insertion $up_skew $::parasitics]
if {[llength $faults]} {
  puts "$label: FAIL, [join $faults {; }] ($summary)"
  exit 1
}
puts "$label: PASS, $summary"
