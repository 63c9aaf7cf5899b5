set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file dirname [info script]]
source $flow_dir/$design.tcl
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne "product"} {
  source $flow_dir/$::env(FLOW_OUTLINE)/$design.tcl
}
source $flow_dir/scan.tcl

set_thread_count $::env(NUM_CORES)
set stage_start [clock milliseconds]

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# the SRAM views name their fast corner at -55 C
proc sram_corner {corner} {
  string map {m40C m55C} $corner
}

# the technology and cell LEFs are the flow platform's, as sign-off reads them, because
# the kit's technology LEF names its generated vias otherwise
proc read_physical {} {
  global kit platform design sram_masters
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  if {$design eq "ete_top"} {
    read_lef $::env(PART_DIR)/ete_part.lef
  }
}

proc read_corner_libraries {corner {scene ""}} {
  global kit design sram_masters
  set options {}
  if {$scene ne ""} {
    set options [list -corner $scene]
  }
  read_liberty {*}$options $::env(LIB_DIR)/sg13g2_stdcell_$corner.lib
  foreach master $sram_masters {
    read_liberty {*}$options $kit/sg13g2_sram/lib/${master}_[sram_corner $corner].lib
  }
  if {$design eq "ete_top"} {
    read_liberty {*}$options $::env(PART_DIR)/ete_part_$corner.lib
  }
}

# setup at the slow corner, hold at slow and fast
proc read_libraries {{scenes {slow fast}}} {
  global corner_names
  if {[llength $scenes] == 1} {
    read_corner_libraries [dict get $corner_names $scenes]
    return
  }
  define_corners {*}$scenes
  foreach scene $scenes {
    read_corner_libraries [dict get $corner_names $scene] $scene
  }
}

proc restrict_cells {} {
  set withdrawn {}
  set file [open $::env(LIB_DIR)/dont_use.txt]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend withdrawn [string trim $line]
    }
  }
  close $file
  # the flow never adds clock gates or bus holders of its own
  set_dont_use [get_lib_cells -quiet [concat $withdrawn {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}]]
}

proc load_stage {stage {scenes {slow fast}}} {
  global results platform
  read_libraries $scenes
  read_db $results/$stage.odb
  tee -variable ::sdc_log "read_sdc $::env(SDC_FILE)"
  if {[info exists ::repair_slew]} {
    set_max_transition $::repair_slew [current_design]
  }
  source $platform/setRC.tcl
  restrict_cells
}

# the functional constraints hold the test controls by case analysis, and repairs leave the
# nets of such ports unbuffered and the shift paths without hold cells, so the cases are
# lifted while a repair runs
proc lift_case_analysis {} {
  set cases {}
  set file [open $::env(SDC_FILE)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
      lappend cases $line
      eval unset_case_analysis $objects
    }
  }
  close $file
  return $cases
}

proc restore_case_analysis {cases} {
  foreach line $cases {
    eval $line
  }
}

# port budgets follow the tree, so the constraints are read again once it stands
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  tee -variable ::sdc_log "read_sdc $::env(SDC_FILE)"
  set_propagated_clock [all_clocks]
}

proc repair_after_tree {} {
  estimate_parasitics -placement
  set cases [lift_case_analysis]
  repair_setup_hold
  repair_limit_misses
  restore_case_analysis $cases
  detailed_placement
  check_placement -verbose
}

# the router's repair_design also buffers nets that break no slew, capacitance or fanout
# limit, so it runs only where a limit is broken
proc repair_limit_misses {} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "repair: $misses slew, capacitance and fanout misses"
  if {$misses > 0} {
    repair_design
  }
}

# the SRAM inputs get a hold margin of their own, as a larger hold uncertainty at the SRAMs'
# clock pins while the repair runs, so that the registers are not padded to it
proc repair_setup_hold {args} {
  global hold_margin sram_hold_margin
  set pins {}
  foreach sram [sram_instances] {
    lappend pins {*}[get_pins -of_objects [get_cells [$sram getName]] -filter "is_clock"]
  }
  set file [open $::env(SDC_FILE)]
  set uncertainties [lsort -unique [regexp -all -inline -- {-hold\s+[0-9.]+} [read $file]]]
  close $file
  if {[llength $uncertainties] != 1} {
    error "repair: expected one hold uncertainty in $::env(SDC_FILE), found '$uncertainties'"
  }
  set_clock_uncertainty -hold [expr {[lindex $uncertainties 0 1] + $sram_hold_margin - $hold_margin}] $pins
  repair_timing -setup -hold -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS) {*}$args
  unset_clock_uncertainty -hold $pins
}

proc sram_instances {} {
  global sram_masters
  concat {*}[lmap master $sram_masters {instances_of $master}]
}

# the repairs give every tied SRAM pin a tie cell of its own, so the pins of one SRAM share
# them instead, within the library's fanout limit and in the order of the pins. The ties are
# then held, so that later repairs leave them shared
proc share_sram_ties {} {
  set tie_fanout 8
  set merged 0
  foreach sram [sram_instances] {
    set groups {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach driver [$net getITerms] {
        set tie [$driver getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && ![string match spare_* [$tie getName]]} {
          lassign [$iterm getAvgXY] found x y
          dict lappend groups [[$tie getMaster] getName] [list $x $y $iterm $tie]
        }
      }
    }
    dict for {master pins} $groups {
      set count 0
      foreach pin [lsort -real -index 0 [lsort -real -index 1 $pins]] {
        lassign $pin x y iterm tie
        if {$count % $tie_fanout == 0} {
          set shared [$iterm getNet]
        } else {
          set net [$iterm getNet]
          $iterm disconnect
          $iterm connect $shared
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          incr merged
        }
        incr count
      }
    }
  }
  set ties [sram_tie_cells]
  if {[llength $ties]} {
    set_dont_touch [get_cells $ties]
  }
  puts "ties: $merged tie cells of SRAM pins merged, [llength $ties] held"
}

# names of the tie cells that drive SRAM pins
proc sram_tie_cells {} {
  set ties {}
  foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          dict set ties [[$driver getInst] getName] 1
        }
      }
    }
  }
  dict keys $ties
}

# clock nets that reach no register or macro, from the root to the last buffers before the leaves
proc clock_trunk_nets {} {
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set leaves 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        incr leaves
      }
    }
    if {$loads > 0 && $leaves == 0} {
      lappend trunk $net
    }
  }
  return $trunk
}

proc assign_trunk_rule {nets} {
  if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width *2 -spacing *2
  }
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "clock: [llength $nets] trunk nets at double width and spacing"
}

# {pin {early late}} of the rising clock at each register and macro clock pin, at one corner
proc clock_latencies {clock scene} {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    tee -quiet -variable text "report_arrival -scene $scene -digits 4 $pin"
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# the tree delay inside the partition by its view at one corner, at the slew at its clock
# pin, to its last sink (max) or its first (min)
proc view_insertion {corner slew {side max}} {
  set file [open $::env(PART_DIR)/ete_part_$corner.lib]
  set text [read $file]
  close $file
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index values]} {
    error "clock: ete_part_$corner.lib has no ${side}_clock_tree_path"
  }
  set values [split $values ,]
  if {$index eq ""} {
    return [lindex $values 0]
  }
  set index [split $index ,]
  set last [expr {[llength $index] - 1}]
  for {set k 0} {$k < $last - 1 && [lindex $index [expr {$k + 1}]] < $slew} {incr k} {}
  set x0 [lindex $index $k]
  set x1 [lindex $index [expr {$k + 1}]]
  set y0 [lindex $values $k]
  set y1 [lindex $values [expr {$k + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# the partitions' registers as the views give them, the pin's arrival and the tree inside
proc partition_arrivals {partitions} {
  set arrivals {}
  if {![llength $partitions]} {
    return {}
  }
  foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set first {}
    set last {}
    foreach partition $partitions {
      set pin [get_pins "[$partition getName]/clk"]
      tee -quiet -variable text "report_arrival -scene $scene -digits 4 $pin"
      regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
      set slew [get_property $pin slew_max_rise]
      lappend first [expr {$late + [view_insertion $corner $slew min]}]
      lappend last [expr {$late + [view_insertion $corner $slew max]}]
    }
    lappend arrivals [list core_clk $scene partition_first] $first [list core_clk $scene partition_last] $last
  }
  return $arrivals
}

# insertion and spread of the late arrivals at each clock's registers and macros, at each corner
proc report_clock_tree {file_name {scenes {slow fast}} {extra {}}} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  puts $file [format "%-8s %-6s %-15s %6s %8s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns spread_ns]
  foreach clock [all_clocks] {
    foreach scene $scenes {
      set groups {}
      dict for {pin times} [clock_latencies $clock $scene] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        if {[[$inst getMaster] getName] eq "ete_part"} {
          continue
        }
        set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
        dict lappend groups $kind [lindex $times 1]
        dict lappend groups all [lindex $times 1]
      }
      foreach {kind values} $extra {
        if {[lindex $kind 0] eq [get_name $clock] && [lindex $kind 1] eq $scene} {
          dict set groups [lindex $kind 2] $values
          dict lappend groups all {*}$values
        }
      }
      foreach kind [lsort [dict keys $groups]] {
        set values [lsort -real [dict get $groups $kind]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $file [format "%-8s %-6s %-15s %6d %8.3f %8.3f %8.3f %8.3f" [get_name $clock] $scene $kind [llength $values] \
          [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
      }
    }
  }
  close $file
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
}

# what CI stops on: a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply
proc check_stage {{grid_options -floorplanning}} {
  global sdc_log
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set faults {}

  foreach line [split $sdc_log \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend faults "constraint: $line"
    }
  }
  tee -quiet -variable endpoints {check_setup -unconstrained_endpoints -verbose}
  if {[regexp {unconstrained endpoint} $endpoints]} {
    lappend faults "timing: [string trim $endpoints]"
  }

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "macro: $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro: $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      lappend faults "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open > 10} {
    lappend faults "supply: [expr {$open - 10}] more supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      lappend faults "supply: $net $message"
    }
  }

  if {[llength $faults]} {
    foreach fault $faults {
      puts "CHECK FAIL $fault"
    }
    error "[llength $faults] checks failed"
  }
  puts "CHECK PASS constraints, endpoints, macros, supplies"
}

# cells and SRAMs over the placement area, the core of a partition or the band of the top
proc report_stage {stage {timing 1} {extra {}}} {
  global results
  source $results/outline.tcl
  set area [expr {[info exists outline_band] ? $outline_band : $outline_core}]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {![$master isBlock]} {
      set cells [expr {$cells + $size}]
      incr count
      if {[string match hold* [$inst getName]]} {
        set hold [expr {$hold + $size}]
      }
    } elseif {[$master getName] ne "ete_part"} {
      set macros [expr {$macros + $size}]
    }
  }
  lassign $area left bottom right top
  set placement [expr {($right - $left) * ($top - $bottom)}]

  set file [open $results/$stage.rpt w]
  puts $file "stage $stage"
  if {$timing} {
    puts $file "setup_wns [format %.3f [sta::worst_slack -max]]"
    puts $file "setup_tns [format %.3f [sta::total_negative_slack -max]]"
    puts $file "hold_wns [format %.3f [sta::worst_slack -min]]"
  }
  puts $file "cells $count"
  puts $file "cell_area [format %.0f $cells]"
  puts $file "hold_buffer_area [format %.0f $hold]"
  puts $file "macro_area [format %.0f $macros]"
  puts $file "placement_area [format %.0f $placement]"
  puts $file "utilization [format %.4f [expr {($cells + $macros) / $placement}]]"
  foreach {name value} $extra {
    puts $file "$name $value"
  }
  puts $file "runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]"
  close $file
}

# a cell centred at the legal site nearest to x y, fixed, so that the placement blockages
# of the channels and later legalization leave it there
proc place_at_site {inst x y} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set x [expr {round($x * $unit)}]
  set y [expr {round($y * $unit)}]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x - $width / 2 || [$box xMax] < $x + $width / 2} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row under [$inst getName] at [expr {$x / double($unit)}] [expr {$y / double($unit)}]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

# the halves of the channels and margins that are closed, {direction left bottom right top}
# each: along the partitions' sides in the vertical channel, on the far side from the north
# partitions' pins in the horizontal channel, and along the die's edge in the margins
proc channel_strips {} {
  global channel_strip
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($unit)}]
  set die_height [expr {[$die yMax] / double($unit)}]
  set boxes {}
  foreach partition [instances_of ete_part] {
    set box [$partition getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($unit)}}]
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set west_right [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set east_left [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 0}]]
  set south_top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
  set north_bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
  set side [expr {$channel_strip * ($east_left - $west_right) / 2}]
  list \
    [list vertical $west_right $bottom [expr {$west_right + $side}] $south_top] \
    [list vertical [expr {$east_left - $side}] $bottom $east_left $south_top] \
    [list vertical $west_right $north_bottom [expr {$west_right + $side}] $top] \
    [list vertical [expr {$east_left - $side}] $north_bottom $east_left $top] \
    [list vertical 0 $bottom [expr {$channel_strip * $left}] $top] \
    [list vertical [expr {$die_width - $channel_strip * ($die_width - $right)}] $bottom $die_width $top] \
    [list horizontal 0 $south_top $die_width [expr {$south_top + $channel_strip * ($north_bottom - $south_top)}]] \
    [list horizontal 0 [expr {$die_height - $channel_strip * ($die_height - $top)}] $die_width $die_height]
}

# the open parts of the vertical ways, beside the strips of channel_strips
proc channel_openings {} {
  set openings {}
  set strips [lrange [channel_strips] 0 5]
  foreach {west east} [lrange $strips 0 3] {
    lassign $west - - bottom left top
    lassign $east - right
    lappend openings [list $left $bottom $right $top]
  }
  lassign [lindex $strips 4] - - bottom left top
  lappend openings [list $left $bottom [partition_edge west] $top]
  lassign [lindex $strips 5] - right bottom - top
  lappend openings [list [partition_edge east] $bottom $right $top]
  return $openings
}

proc partition_edge {side} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set edges {}
  foreach partition [instances_of ete_part] {
    set box [$partition getBBox]
    lappend edges [expr {($side eq "west" ? [$box xMin] : [$box xMax]) / double($unit)}]
  }
  expr {$side eq "west" ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}
}

proc close_channel_strips {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDbUnitsPerMicron]
  foreach strip [channel_strips] {
    lassign $strip direction left bottom right top
    foreach layer [dict get {vertical {Metal2 Metal4} horizontal {Metal3 Metal5}} $direction] {
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($left * $unit)}] [expr {round($bottom * $unit)}] \
        [expr {round($right * $unit)}] [expr {round($top * $unit)}]
    }
  }
}

# markers in the router's report, one 'violation type' line each
proc router_violations {file_name} {
  set count 0
  if {[file exists $file_name]} {
    set file [open $file_name]
    foreach line [split [read $file] \n] {
      if {[string match "*violation type*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

proc check_pins_placed {names} {
  set block [ord::get_db_block]
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $names || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a planned pin: $missing"
  }
}

# the cells' grid is 0.48 um across and 0.42 um up, which the stock tracks miss
proc make_layer_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc master_size {inst} {
  set master [$inst getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]
}

proc place_pin_row {names layer edge start pitch} {
  set track [expr {$edge eq "south" ? 0.48 : 0.42}]
  set position [expr {round($start / $track) * $track}]
  foreach name $names {
    switch $edge {
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus_bits {name} {
  set ports [get_ports -quiet "$name\\\[*\\\]"]
  if {$ports eq ""} {
    set ports [get_ports $name]
  }
  set bits {}
  foreach port $ports {
    lappend bits [get_full_name $port]
  }
  lsort -dictionary $bits
}

# slow corner setup, hold at both corners, and the failing ends by unit
proc report_stage_timing {stage} {
  global results
  set timing $results/${stage}_timing.rpt
  tee -file $timing {report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
  tee -file $timing -append {report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3}
  tee -file $timing -append {report_tns -digits 3}
  tee -file $timing -append {report_wns -digits 3}
  tee -file $timing -append {report_worst_slack -min -digits 3}
  tee -file $timing -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_units_by_slack $results/${stage}_units.rpt
}

# failing setup endpoints by the unit that holds them, with each unit's worst path
proc report_units_by_slack {file_name} {
  global design
  set units {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [$path_end pin]]
    set start [get_full_name [$path_end startpoint]]
    set slack [$path_end slack]
    if {[string first / $endpoint] < 0} {
      set unit (ports)
    } elseif {[string first . [lindex [split $endpoint /] 0]] < 0} {
      set unit $design
    } else {
      set unit [lindex [split $endpoint .] 0]
    }
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 $slack 0.0 $start $endpoint]
    }
    lassign [dict get $units $unit] count worst total worst_start worst_end
    if {$slack < $worst} {
      lassign [list $slack $start $endpoint] worst worst_start worst_end
    }
    dict set units $unit [list [incr count] $worst [expr {$total + $slack}] $worst_start $worst_end]
  }
  set file [open $file_name w]
  puts $file [format "%-24s %6s %9s %10s  %s" unit ends wns_ns tns_ns "worst path"]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst total worst_start worst_end
    puts $file [format "%-24s %6d %9.3f %10.3f  %s -> %s" $unit $count [expr {$worst * 1e9}] [expr {$total * 1e9}] $worst_start $worst_end]
  }
  close $file
}
