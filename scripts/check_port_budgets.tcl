source [file dirname [info script]]/flat_design.tcl

set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)
set setup_margin $::env(CHECK_SETUP_MARGIN)
set hold_margin $::env(CHECK_HOLD_MARGIN)
set label "port_budgets $mode $corner"

set unbudgeted {clk scan_en scan_mode}

# the specification's port groups and their budgets, as port_budget_table.py reads them
proc specified_budgets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set groups {}
  set limits [dict create]
  foreach line [split [string trim $text] \n] {
    lassign [split $line \t] group direction maximum minimum ports
    if {$direction ni {input output} || ![string is double -strict $maximum] || ![string is double -strict $minimum]
        || $ports eq ""} {
      error "$file: unread line '$line'"
    }
    lappend groups $group $direction [lmap port $ports {string cat $port *}]
    dict set limits $group [list $maximum $minimum]
  }
  if {![llength $groups]} {
    error "$file holds no port group"
  }
  return [list $groups $limits]
}

# period, uncertainties and the outside delay of every port, from the written constraints
proc written_budgets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set budgets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^create_clock .*-period ([-0-9.]+) } $line -> value]} {
      dict set budgets period $value
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) } $line -> side value]} {
      dict set budgets uncertainty_$side $value
    } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*)\[get_ports (.+)\]$} $line -> direction value flags ports]} {
      if {![regexp {^-clock \[get_clocks \{core_clk\}\]} $flags]} {
        error "$file: a budget not on core_clk: $line"
      }
      set sides [expr {[string match *-max* $flags] ? "max" : [string match *-min* $flags] ? "min" : "max min"}]
      foreach port [string map {\{ "" \} ""} $ports] {
        foreach side $sides {
          set key [list $direction $side $port]
          # the tighter of a rise and a fall figure
          if {[dict exists $budgets $key]} {
            set value [expr {$side eq "max" ? min($value, [dict get $budgets $key]) : max($value, [dict get $budgets $key])}]
          }
          dict set budgets $key $value
        }
      }
    }
  }
  foreach key {period uncertainty_setup uncertainty_hold} {
    if {![dict exists $budgets $key]} {
      error "$file sets no $key"
    }
  }
  return $budgets
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# the later or earlier of a pin's rise and fall figures, empty where neither is timed
proc edge_time {pin property pick} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[finite $value]} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::$pick {*}$times
}

# the top's cells that a partition pin drives, antenna diodes aside
proc top_loads {pin partition} {
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[get_property $load is_hierarchical] || [string match $partition/* [get_full_name $load]]} {
      continue
    }
    if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
      lappend loads $load
    }
  }
  return $loads
}

# mean arrival of the rising clock at each partition's registers, midway between early and
# late, without SRAMs and clock gates, as the budget procedures count it
proc mean_arrivals {partitions} {
  global srams
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set partition [lindex [split [get_full_name $pin] /] 0]
    if {$partition ni $partitions} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $srams} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {get_property $out is_clock}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals $partition [expr {($early + $late) / 2}]
  }
  set means [dict create]
  foreach partition $partitions {
    if {![dict exists $arrivals $partition]} {
      error "no register of core_clk in $partition"
    }
    set times [dict get $arrivals $partition]
    dict set means $partition [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# a pin that case analysis holds, as 0 or 1, else empty
proc constant_value {pin} {
  tee -quiet -variable text "report_constant [get_full_name $pin]"
  set value [lindex [string trim $text] end]
  expr {$value in {0 1} ? $value : ""}
}

if {[catch {
  set budgets [written_budgets $::env(CHECK_WRITTEN)]
  lassign [specified_budgets $::env(CHECK_BUDGETS)] groups limits
  set partitions [load_flat_design]
  read_mode_constraints $::env(CHECK_SDC)
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]"
  }
  set period [get_property [get_clocks core_clk] period]
  if {abs($period - [dict get $budgets period]) > 1e-3} {
    error "core_clk has a period of $period ns at the top and [dict get $budgets period] ns in the partition's constraints"
  }
  set means [mean_arrivals $partitions]

  # every partition port in exactly one group, or known to take no budget
  set grouped {}
  foreach {group direction patterns} $groups {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet [lindex $partitions 0]/$pattern] {
        lappend grouped [get_name $pin]
      }
    }
  }
  foreach pin [get_pins [lindex $partitions 0]/*] {
    set port [get_name $pin]
    set count [llength [lsearch -all -exact $grouped $port]]
    if {$port ni $unbudgeted && $count != 1} {
      error "partition port $port is in $count port groups"
    }
  }

  close [open $report w]
  set rows {}
  set faults {}
  set mismatched [dict create]
  set constant {}
  set unloaded {}
  foreach {group direction patterns} $groups {
    set worst [dict create]
    foreach partition $partitions {
      set mean [dict get $means $partition]
      set pins [concat {*}[lmap pattern $patterns {get_pins -quiet $partition/$pattern}]]
      if {![llength $pins]} {
        error "$partition has no pin $patterns"
      }
      foreach pin $pins {
        set name [get_full_name $pin]
        set port [get_name $pin]
        foreach side {max min} {
          if {![dict exists $budgets [list $direction $side $port]]} {
            error "the partition's constraints give $port no $direction delay -$side"
          }
        }
        if {$direction eq "input"} {
          set late [edge_time $pin arrival_max max]
          set early [edge_time $pin arrival_min min]
        } else {
          set late [edge_time $pin required_max min]
          set early [edge_time $pin required_min max]
        }
        if {$late eq "" || $early eq ""} {
          if {[constant_value $pin] ne ""} {
            lappend constant $name
            continue
          }
          if {$direction eq "output" && ![llength [top_loads $pin $partition]]} {
            lappend unloaded $name
            continue
          }
          error "$name has no [expr {$direction eq "input" ? "arrival" : "required time"}] from core_clk"
        }

        # outside delay that the top takes, counted from the partition's mean clock arrival. An
        # output's counts back from the next edge, less the partition's own uncertainty
        if {$direction eq "input"} {
          set outside_max [expr {$late - $mean}]
          set outside_min [expr {$early - $mean}]
        } else {
          set outside_max [expr {$period - [dict get $budgets uncertainty_setup] + $mean - $late}]
          set outside_min [expr {$mean + [dict get $budgets uncertainty_hold] - $early}]
        }
        # the budget is the specification's, and the partition's constraints must give the same
        lassign [dict get $limits $group] budget_max budget_min
        foreach side {max min} budget [list $budget_max $budget_min] {
          set given [dict get $budgets [list $direction $side $port]]
          if {abs($given - $budget) > 1e-4} {
            dict set mismatched "$group -$side" "the constraints give $port -$side $given ns, the specification $budget ns"
          }
        }
        set figures [dict create \
          setup [list $outside_max $budget_max [expr {$budget_max - $outside_max}] $name] \
          hold [list $outside_min $budget_min [expr {$outside_min - $budget_min}] $name] \
          setup_slack [list [get_property $pin slack_max] $name] \
          hold_slack [list [get_property $pin slack_min] $name]]
        dict for {key figure} $figures {
          set index [expr {[string match *slack $key] ? 0 : 2}]
          if {![finite [lindex $figure $index]]} {
            error "$name has no $key figure"
          }
          if {![dict exists $worst $key] || [lindex $figure $index] < [lindex [dict get $worst $key] $index]} {
            dict set worst $key $figure
          }
        }
      }
    }
    if {![dict size $worst]} {
      lappend rows [list $group $direction constant]
      continue
    }

    # setup budgets are judged at the slow corner, hold budgets and flat slack at every corner
    lassign [dict get $worst setup] setup_figure setup_budget setup_left setup_pin
    lassign [dict get $worst hold] hold_figure hold_budget hold_left hold_pin
    lassign [dict get $worst setup_slack] setup_slack setup_slack_pin
    lassign [dict get $worst hold_slack] hold_slack hold_slack_pin
    if {[string match slow* $corner] && $setup_left < $setup_margin} {
      lappend faults "$group setup budget $setup_budget ns leaves [format %.3f $setup_left] ns at $setup_pin"
    }
    if {$hold_left < $hold_margin} {
      lappend faults "$group hold budget $hold_budget ns leaves [format %.3f $hold_left] ns at $hold_pin"
    }
    if {$setup_slack < 0 || $hold_slack < 0} {
      lappend faults "$group flat slack setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
    }
    lappend rows [list $group $direction $setup_figure $setup_budget $setup_left $setup_pin \
      $hold_figure $hold_budget $hold_left $hold_pin $setup_slack $setup_slack_pin $hold_slack $hold_slack_pin]
    foreach {delay pin} [list max $setup_slack_pin max $setup_pin min $hold_slack_pin min $hold_pin] {
      tee -quiet -file $report -append "report_checks -through $pin -path_delay $delay -format full_clock_expanded -digits 3"
    }
  }
  set faults [concat [dict values $mismatched] $faults]
} message]} {
  puts "$label: ERROR, $message"
  exit 2
}

# one line a group, and the same figures as a table for the summary
set table [open $::env(CHECK_TABLE) w]
foreach partition $partitions {
  puts [format "port_budget %s %s: %s mean clock arrival %.3f ns" $mode $corner $partition [dict get $means $partition]]
}
foreach row $rows {
  if {[lindex $row 2] eq "constant"} {
    puts "port_budget $mode $corner [lindex $row 0]: held constant in this mode"
    puts $table [join [list $mode $corner {*}$row] \t]
    continue
  }
  lassign $row group direction setup_figure setup_budget setup_left setup_pin hold_figure hold_budget hold_left hold_pin \
    setup_slack setup_slack_pin hold_slack hold_slack_pin
  puts [format "port_budget %s %s %s: %s, setup %.3f ns against %.3f (%.3f left, %s), hold %.3f ns against %.3f (%.3f left, %s), flat slack setup %.3f ns (%s), hold %.3f ns (%s)" \
    $mode $corner $group $direction $setup_figure $setup_budget $setup_left $setup_pin $hold_figure $hold_budget $hold_left $hold_pin \
    $setup_slack $setup_slack_pin $hold_slack $hold_slack_pin]
  puts $table [join [list $mode $corner $group $direction \
    {*}[lmap value [list $setup_figure $setup_budget $setup_left] {format %.3f $value}] $setup_pin \
    {*}[lmap value [list $hold_figure $hold_budget $hold_left] {format %.3f $value}] $hold_pin \
    [format %.3f $setup_slack] $setup_slack_pin [format %.3f $hold_slack] $hold_slack_pin] \t]
}
close $table
if {[llength $constant]} {
  puts "port_budget $mode $corner: held constant [join $constant {, }]"
}
if {[llength $unloaded]} {
  puts "port_budget $mode $corner: no load in the top [join $unloaded {, }]"
}

set figures "[llength $rows] port groups of [llength $partitions] partitions, margins $setup_margin ns setup, $hold_margin ns hold, $::parasitics"
if {[llength $faults]} {
  puts "$label: FAIL, [join $faults {; }]"
  exit 1
}
puts "$label: PASS, $figures"
