# partition outputs at their port budgets
# The repairs size by slack, so a partition that delivers an output early leaves the top's side
# of that path free to take more than its budget (specification, Port budgets). Each output's
# arc in the partition's view is set here to the delay at which the output arrives as late as
# its budget allows, counted from the partition's mean register clock arrival as the port budget
# check takes it, and the top's side is then sized to its own share.

source constraints/grade.tcl

set budget_groups {hit_ready hit_ready result {res_data* res_kind* res_valid} scan_out scan_out*}
set budget_uncertainty 0.26
set budget_derate_late 1.05
set budget_derate_early 0.95

# early and late arrival of the rising clock or of either edge of an output at the slow corner
proc slow_arrival {pin} {
  tee -quiet -variable text "report_arrival -scene slow -digits 4 [get_full_name $pin]"
  set late {}
  set early {}
  foreach {-> min max} [regexp -all -inline {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend early $min
    lappend late $max
  }
  foreach {-> min max} [regexp -all -inline {\(core_clk \^\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend early $min
    lappend late $max
  }
  if {![llength $late]} {
    error "eco: no arrival from core_clk at [get_full_name $pin]"
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# output pin, its partition's clock pin, the arc's present late delay and the one that its
# budget allows, both before the derate
proc budget_arcs {} {
  global budget_groups budget_uncertainty budget_derate_late budget_derate_early core_period
  set arcs {}
  foreach partition [instances_of ete_part] {
    set name [$partition getName]
    set clock_pin [get_pins $name/clk]
    lassign [slow_arrival $clock_pin] clock_early clock_late
    # the registers lie close to the last sink of the partition's tree
    set tree [view_insertion slow_1p08V_125C [get_property $clock_pin slew_max_rise] max]
    set mean [expr {($clock_early + $clock_late) / 2 + $tree * ($budget_derate_late + $budget_derate_early) / 2}]
    foreach {group ports} $budget_groups {
      set latest [expr {$mean + $core_period - $budget_uncertainty - [budget $group max]}]
      foreach pin [get_pins [lmap port $ports {string cat $name/ $port}]] {
        lassign [slow_arrival $pin] - pin_late
        lappend arcs [list $pin $clock_pin [expr {($pin_late - $clock_late) / $budget_derate_late}] \
          [expr {($latest - $clock_late) / $budget_derate_late}]]
      }
    }
  }
  return $arcs
}

# column 2 sets each arc as it is, column 3 at its budget
proc set_budget_arcs {arcs column} {
  foreach arc $arcs {
    set delay [lindex $arc $column]
    foreach edge {-rise -fall} {
      set_assigned_delay -scene slow -cell -from [lindex $arc 1] -to [lindex $arc 0] -max $edge $delay
    }
  }
}

# the worst slack of the outputs as if each arrived at its budget, from the slacks as they stand
proc worst_budget_slack {arcs} {
  global budget_derate_late
  tcl::mathfunc::min {*}[lmap arc $arcs {
    expr {[get_property [lindex $arc 0] slack_max] + ([lindex $arc 2] - [lindex $arc 3]) * $budget_derate_late}
  }]
}

# the same while the arcs are set at their budgets
proc worst_assigned_slack {arcs} {
  tcl::mathfunc::min {*}[lmap arc $arcs {get_property [lindex $arc 0] slack_max}]
}
