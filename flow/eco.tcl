source [file dirname [info script]]/common.tcl

# margins, raised from the environment for a test
proc eco_margin {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

# worst slacks and limit misses
proc eco_timing {} {
  set figures {}
  dict set figures setup_slow [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  foreach scene {slow fast} {
    dict set figures hold_$scene [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc eco_timing_line {label figures} {
  dict with figures {
    format "eco: %-7s setup slow %+.4f ns, hold slow %+.4f ns, hold fast %+.4f ns, %d slew, %d capacitance, %d fanout" \
      $label $setup_slow $hold_slow $hold_fast $slew $capacitance $fanout
  }
}

# cells and net pins, a net without a wire as an empty list
proc layout_state {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [expr {[$net getWire] eq "NULL" ? {} : [net_pins $net]}]
  }
  list $cells $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set setup_margin [eco_margin ECO_SETUP_MARGIN $eco_setup_margin]
set hold_margin [eco_margin ECO_HOLD_MARGIN $eco_hold_margin]
puts "eco: setup margin $setup_margin ns, hold margin $hold_margin ns"

# sign-off's own extraction of the routed layout, scaled for each corner, stands in for the
# estimates on every net that the ECO leaves alone. The constraints are read again only then,
# because each port budget takes its reference register from the clock arrivals, and with
# the estimated clock wires the port paths of the top came out up to 33 ps off sign-off
load_stage 8_drt
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
estimate_parasitics -global_routing
foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $scene $results/eco/${design}_$corner.spef
}
read_constraints_after_tree

# spare cells
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares]} {
  set_dont_touch [get_cells [lmap inst $spares {$inst getName}]]
}
puts "eco: [llength $spares] spare cells held"

# the tie cells of the SRAM pins are held too, since the repair would give each pin its own
set ties [sram_tie_cells]
if {[llength $ties]} {
  set_dont_touch [get_cells $ties]
}
puts "eco: [llength $ties] tie cells of SRAM pins held"

# the test controls are free while the misses are judged and repaired, as in the flow's
# own repairs, so that the shift paths are seen too
set cases [lift_case_analysis]
set before [eco_timing]
puts [eco_timing_line before $before]

# the top's side of each partition output path against its port budget
set budget_miss 0
if {[llength [instances_of ete_part]]} {
  source $flow_dir/eco_budget.tcl
  set arcs [budget_arcs]
  set budget_before [worst_budget_slack $arcs]
  set budget_miss [expr {$budget_before < $setup_margin}]
  puts [format "eco: budget  worst slack of the partition outputs at their budgets %+.4f ns" $budget_before]
}

set setup_miss [expr {[dict get $before setup_slow] < $setup_margin}]
set hold_miss [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set limit_miss [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]

# markers that detailed routing left are routed again below, so they keep the stage from
# being a copy
set drt_markers [router_violations $results/8_drt_drc.rpt]
puts "eco: $drt_markers markers left by detailed routing"

if {!$setup_miss && !$hold_miss && !$limit_miss && !$budget_miss && !$drt_markers} {
  puts "eco: nothing to repair, 8_eco is a copy of 8_drt"
  foreach suffix {odb def v} {
    file copy -force $results/8_drt.$suffix $results/8_eco.$suffix
  }
  restore_case_analysis $cases
  report_stage 8_eco 1 [list eco_setup_margin $setup_margin eco_hold_margin $hold_margin \
    cells_added 0 cells_removed 0 cells_resized 0 nets_added 0 nets_rerouted 0]
  exit
}

# repairs of the misses found
lassign [layout_state] cells_before nets_before
global_route -start_incremental

if {$limit_miss} {
  repair_design
}
if {$setup_miss} {
  repair_timing -setup -setup_margin $setup_margin
}
# sizes alone, so that no cell is added for a path that meets sign-off
if {$budget_miss} {
  set_budget_arcs $arcs 3
  repair_timing -setup -setup_margin $setup_margin {*}$::env(SIZE_ONLY_OPTIONS)
  puts [format "eco: budget  worst slack of the partition outputs at their budgets %+.4f ns after sizing" [worst_assigned_slack $arcs]]
  set_budget_arcs $arcs 2
}
if {$hold_miss} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS)
}
set after [eco_timing]
restore_case_analysis $cases

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes, with the spares left as they were
lassign [layout_state] cells_after
set added 0
set resized 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]

foreach inst $spares {
  set name [$inst getName]
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne [dict get $cells_before $name]} {
    error "eco: spare cell $name was changed"
  }
}

# a net keeps its wire unless its pins changed or a cell on it moved or changed. The repairs
# take the wires off the nets that they change themselves, so the count of nets routed again
# is taken against the wires before the repair
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {!$touched && [dict get $cells_after $cell] ne [dict get $cells_before $cell]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy $wire
  }
}
set new_nets 0
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr new_nets
  } elseif {[$net getWire] eq "NULL" && [dict get $nets_before $name] ne {}} {
    incr rerouted
  }
}
global_route -end_incremental
puts "eco: $added cells added, $removed removed, $resized resized, $new_nets new nets, $rerouted nets routed again"
puts [eco_timing_line after $after]

# detailed route of the nets without wires
detailed_route -output_drc $results/8_eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
source $flow_dir/route_markers.tcl
lassign [route_last_markers $results/8_eco_drc.rpt $results/8_eco_antenna.rpt 3] violations antennas route_diodes
if {$violations || $antennas} {
  error "eco: routing left $violations violations and $antennas antenna violations"
}
global_connect
save_stage 8_eco
report_stage 8_eco 1 [list eco_setup_margin $setup_margin eco_hold_margin $hold_margin \
  cells_added $added cells_removed $removed cells_resized $resized nets_added $new_nets nets_rerouted $rerouted \
  router_violations $violations antenna_violations $antennas route_diodes $route_diodes]
