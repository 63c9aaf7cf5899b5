set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file dirname [info script]]
source $flow_dir/$design.tcl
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
  source $platform/setRC.tcl
  restrict_cells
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
proc report_stage {stage {timing 1}} {
  global results
  source $results/outline.tcl
  set area [expr {[info exists outline_band] ? $outline_band : $outline_core}]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    if {![$master isBlock]} {
      set cells [expr {$cells + $size}]
      incr count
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
  puts $file "macro_area [format %.0f $macros]"
  puts $file "placement_area [format %.0f $placement]"
  puts $file "utilization [format %.4f [expr {($cells + $macros) / $placement}]]"
  puts $file "runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]"
  close $file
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
