source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

set eco_max_layer Metal3
set def_out $::env(ECO_DEF_OUT)
set reports [file rootname $def_out]

read_physical
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set top_layer [[[ord::get_db] getTech] findLayer $eco_max_layer]
set top_level [$top_layer getRoutingLevel]

proc reaches_layer {boxes level} {
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $level} {
      return 1
    }
  }
  return 0
}

# shapes of a wire as {box LAYER x1 y1 x2 y2} and {via VIA x y}. The path iterator leaves out
# the router's patches (DEF RECT), so they are read from the wire's own codes: a RECT code
# (14) holds the first offset with three operands after it, and the decoder's RECT step (8)
# gives the layer and the point that the offsets start from
set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::new_dbWireDecoder]

proc wire_shapes {wire} {
  global wire_paths wire_path path_shape decoder
  set shapes {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != 12} {
    if {$step == 8} {
      lassign [$decoder getPoint] x y
      lassign [lindex $patches 0] left bottom right top
      set patches [lrange $patches 1 end]
      lappend shapes [list box [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    }
  }
  return $shapes
}

proc shape_layers {shape} {
  if {[lindex $shape 0] eq "via"} {
    return [lmap box [[lindex $shape 1] getBoxes] {$box getTechLayer}]
  }
  return [list [lindex $shape 1]]
}

# the nets of the ECO and what happened to each: new nets, the spares' tie nets and nets of the
# release that gained a pin (new, tie, gain, both) are routed whole on Metal2 and Metal3. One
# that lost a pin alone (lose) keeps its wire but for the cut at that pin
set whole {}
set upper_nets {}
set cut_pins {}
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set name [lindex $line 0]
  set kind [lindex $line 1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name does not exist"
  }
  if {[$net isSpecial]} {
    error "eco_route: net $name is a special net"
  }
  switch -- $kind {
    new - tie {
      if {[$net getWire] ne "NULL"} {
        error "eco_route: net $name still has its wire"
      }
      dict set whole $name $net
    }
    gain - both - lose {
      if {[$net getWire] eq "NULL"} {
        error "eco_route: net $name of the release has no wire"
      }
      # a net of the release with no wire above Metal3 is routed whole, within the same layers
      set upper 0
      foreach shape [wire_shapes [$net getWire]] {
        foreach layer [shape_layers $shape] {
          if {[$layer getNumber] > [$top_layer getNumber]} {
            set upper 1
          }
        }
      }
      # a net that gained a pin is routed whole again within the ECO's layers. The router routes
      # again the whole of a net that has a wire above the layers it is given, and adds wires up to
      # its top layer when it is given more, so the wires of such a net above Metal3 are lost
      if {$kind ne "lose"} {
        if {$upper} {
          lappend upper_nets $name
        }
        odb::dbWire_destroy [$net getWire]
        dict set whole $name $net
        continue
      }
      foreach pin [lrange $line 2 end] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
          error "eco_route: net $name lost pin $pin, which does not exist"
        }
        dict lappend cut_pins $name $iterm
      }
    }
    default {
      error "eco_route: net $name has an unknown kind $kind"
    }
  }
}
close $file
if {![dict size $whole]} {
  error "eco_route: $::env(ECO_NETS) names no net to route"
}
dict for {name net} $whole {
  foreach iterm [$net getITerms] {
    set boxes [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]
    if {![reaches_layer $boxes $top_level]} {
      error "eco_route: net $name: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape up to $eco_max_layer"
    }
  }
  foreach bterm [$net getBTerms] {
    if {![reaches_layer [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] $top_level]} {
      error "eco_route: net $name: port [$bterm getName] has no shape up to $eco_max_layer"
    }
  }
}

# the shapes of a net that lead only to a pin that it lost: from the cut on the pin, each wire
# on Metal1 to Metal3 and each cut of Via1 or Via2 that then ends the branch, until a junction,
# another pin of the net or a cut of Via3 or above. The rest of its wire stays as it was
proc shape_rects {shape} {
  if {[lindex $shape 0] eq "via"} {
    lassign $shape kind via x y
    return [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]}]
  }
  lassign $shape kind layer x1 y1 x2 y2
  return [list [list [$layer getName] $x1 $y1 $x2 $y2]]
}

proc rects_touch {first second} {
  foreach a $first {
    foreach b $second {
      if {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] \
          && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]} {
        return 1
      }
    }
  }
  return 0
}

proc pin_rects {iterm} {
  set rects {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rects
}

proc cut_shapes {name shapes} {
  global cut_pins
  if {![dict exists $cut_pins $name]} {
    return {}
  }
  return [chain_shapes $name $shapes [dict get $cut_pins $name]]
}

# a Metal3 wire that lands a cut of Via3 stays, so that no enclosure of the held layers stands alone
proc touches_upper_cut {index rects} {
  set own [lindex $rects $index]
  for {set other 0} {$other < [llength $rects]} {incr other} {
    set layers [lmap rect [lindex $rects $other] {lindex $rect 0}]
    if {$other != $index && "Via3" in $layers && [rects_touch $own [lindex $rects $other]]} {
      return 1
    }
  }
  return 0
}

proc chain_shapes {name shapes ends} {
  global block
  set count [llength $shapes]
  set rects [lmap shape $shapes {shape_rects $shape}]
  set pinned {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {$iterm in $ends} {
      continue
    }
    set pin [pin_rects $iterm]
    for {set index 0} {$index < $count} {incr index} {
      if {[rects_touch [lindex $rects $index] $pin]} {
        dict set pinned $index 1
      }
    }
  }
  set cut {}
  foreach iterm $ends {
    set pin [pin_rects $iterm]
    for {set index 0} {$index < $count} {incr index} {
      if {[rects_touch [lindex $rects $index] $pin] && ![dict exists $pinned $index]} {
        dict set cut $index 1
      }
    }
  }
  if {![dict size $cut]} {
    error "eco_route: net $name has no shape on the pins it lost"
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < $count} {incr index} {
      if {[dict exists $cut $index] || [dict exists $pinned $index]} {
        continue
      }
      set layers [lsort -unique [lmap rect [lindex $rects $index] {lindex $rect 0}]]
      if {[lindex $shapes $index 0] eq "via"} {
        if {![llength [lmap layer $layers {expr {$layer in {Via1 Via2} ? $layer : [continue]}}]]} {
          continue
        }
      } elseif {[lindex $layers 0] ni {Metal1 Metal2 Metal3}} {
        continue
      } elseif {[lindex $layers 0] eq "Metal3" && [touches_upper_cut $index $rects]} {
        continue
      }
      # a via also goes once nothing is left under it, as its lower metal would stand alone
      set kept 0
      set kept_below 0
      set beside_cut 0
      set below ""
      if {[lindex $shapes $index 0] eq "via"} {
        set below [lindex [lsort [lsearch -all -inline -glob $layers Metal*]] 0]
      }
      for {set other 0} {$other < $count} {incr other} {
        if {$other != $index && [rects_touch [lindex $rects $index] [lindex $rects $other]]} {
          if {[dict exists $cut $other]} {
            set beside_cut 1
          } else {
            incr kept
            if {$below ne "" && [rects_touch [lmap rect [lindex $rects $index] {expr {[lindex $rect 0] eq $below ? $rect : [continue]}}] \
                  [lindex $rects $other]]} {
              incr kept_below
            }
          }
        }
      }
      if {$beside_cut && ($kept <= 1 || ($below ne "" && !$kept_below))} {
        dict set cut $index 1
        set changed 1
      }
    }
  }
  return [lmap index [lsort -integer [dict keys $cut]] {lindex $shapes $index}]
}

# The router moves and reroutes wires of ordinary nets around the ones that it routes, FIXED
# and dont_touch ones too, so every other net is special while it routes, with its shapes
# copied into special wires, and its own wire is detached until the DEF is written
proc hold_nets {routing} {
  global block
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set dropped [expr {[dict exists $::dropped [$net getName]] ? [dict get $::dropped [$net getName]] : {}}]
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $wire] {
        if {$shape ni $dropped} {
          odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
        }
      }
      if {[dict exists $::patches [$net getName]]} {
        foreach shape [dict get $::patches [$net getName]] {
          odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
        }
      }
      $wire detach
    }
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc release_nets {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# metal of a cut net that the cut leaves below its layer's minimum area, on Metal2 or Metal3, is
# lengthened in the layer's direction, away from the cut, by a patch of its own
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 2] [lindex $rect 4]}]]]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach rect $rects {
        if {$x > [lindex $rect 1] && $x < [lindex $rect 3] && $y > [lindex $rect 2] && $y < [lindex $rect 4]} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * double([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc area_patches {shapes cuts} {
  set tech [[ord::get_db] getTech]
  set patches {}
  set cut_rects [concat {*}[lmap shape $cuts {shape_rects $shape}]]
  foreach layer_name {Metal2 Metal3} {
    set layer [$tech findLayer $layer_name]
    set minimum [$layer getArea]
    set kept {}
    foreach shape $shapes {
      if {$shape ni $cuts} {
        lappend kept {*}[lmap rect [shape_rects $shape] {expr {[lindex $rect 0] eq $layer_name ? $rect : [continue]}}]
      }
    }
    set seen {}
    foreach rect $kept {
      if {$rect in $seen || ![rects_touch [list $rect] $cut_rects]} {
        continue
      }
      # the piece of metal on this layer that the rect belongs to
      set piece [list $rect]
      set grown 1
      while {$grown} {
        set grown 0
        foreach other $kept {
          if {$other ni $piece && [rects_touch [list $other] $piece]} {
            lappend piece $other
            set grown 1
          }
        }
      }
      lappend seen {*}$piece
      set area [union_area $piece]
      if {$area >= $minimum} {
        continue
      }
      set left [tcl::mathfunc::min {*}[lmap r $piece {lindex $r 1}]]
      set bottom [tcl::mathfunc::min {*}[lmap r $piece {lindex $r 2}]]
      set right [tcl::mathfunc::max {*}[lmap r $piece {lindex $r 3}]]
      set top [tcl::mathfunc::max {*}[lmap r $piece {lindex $r 4}]]
      set side [tcl::mathfunc::min [$layer getWidth] [expr {$layer_name eq "Metal3" ? $top - $bottom : $right - $left}]]
      set length [expr {int(ceil(($minimum - $area) / double($side) / 10.0)) * 10 + 10}]
      set cut_x [expr {[tcl::mathfunc::min {*}[lmap r $cut_rects {lindex $r 1}]] + [tcl::mathfunc::max {*}[lmap r $cut_rects {lindex $r 3}]]}]
      set cut_y [expr {[tcl::mathfunc::min {*}[lmap r $cut_rects {lindex $r 2}]] + [tcl::mathfunc::max {*}[lmap r $cut_rects {lindex $r 4}]]}]
      # the patch continues the wire that ends the piece on that side, at its own width
      if {$layer_name eq "Metal3"} {
        set far [expr {$cut_x < $left + $right}]
        set end [lindex [lsort -integer -index [expr {$far ? 3 : 1}] $piece] [expr {$far ? "end" : 0}]]
        lassign $end name x1 y1 x2 y2
        set patch [expr {$far ? [list $x2 $y1 [expr {$x2 + $length}] $y2] : [list [expr {$x1 - $length}] $y1 $x1 $y2]}]
      } else {
        set far [expr {$cut_y < $bottom + $top}]
        set end [lindex [lsort -integer -index [expr {$far ? 4 : 2}] $piece] [expr {$far ? "end" : 0}]]
        lassign $end name x1 y1 x2 y2
        set patch [expr {$far ? [list $x1 $y2 $x2 [expr {$y2 + $length}]] : [list $x1 [expr {$y1 - $length}] $x2 $y1]}]
      }
      lappend patches [list box $layer {*}$patch]
    }
  }
  return $patches
}

# the cuts of the nets that lost pins, taken while every pin is on its own net
set dropped {}
set cuts {}
set patches {}
dict for {name iterms} $cut_pins {
  set shapes [wire_shapes [[$block findNet $name] getWire]]
  dict set cuts $name [cut_shapes $name $shapes]
  dict set dropped $name [dict get $cuts $name]
  dict set patches $name [area_patches $shapes [dict get $cuts $name]]
}


set cells [llength [$block getInsts]]
set violations 0
set antennas 0
set faults {}

# one routing pass over some nets with the rest held, and its checks
proc route_pass {label routing layers report} {
  global block cells violations antennas faults min_layer top_layer
  set held [hold_nets $routing]
  set_routing_layers -signal $layers -clock $layers
  global_route -allow_congestion
  repair_antennas -jumper_only
  file delete $report
  detailed_route -output_drc $report -verbose 1
  # a held net's violations come from the shapes left out while it routes, and the check of
  # the spliced layout judges them
  if {![file exists $report]} {
    lappend faults "$label: the router wrote no report"
  } else {
    incr violations [router_faults_on $report $routing]
  }
  if {[llength [$block getInsts]] != $cells} {
    lappend faults "$label: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
  }
  dict for {name net} $routing {
    set count [check_antennas -net $name]
    if {$count} {
      incr antennas $count
      lappend faults "$name: $count antenna violations left, to be mended by another path or layer, not a diode"
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend faults "$name: not routed"
    }
  }
  if {![design_is_routed -verbose]} {
    lappend faults "$label: the routed nets do not all reach their pins"
  }
  release_nets $held
  puts [format "eco_route: %s pass, %d nets on %s, %d nets held" $label [dict size $routing] $layers [expr {[llength $held] / 2}]]
}

# shapes above the ECO's layers in what a pass added
proc stray_shapes {name shapes} {
  global top_layer faults
  set stray {}
  foreach shape $shapes {
    foreach layer [shape_layers $shape] {
      if {[$layer getNumber] > [$top_layer getNumber]} {
        dict set stray [$layer getName] 1
      }
    }
  }
  if {[dict size $stray]} {
    lappend faults "$name: new shapes on [dict keys $stray]"
  }
}

# new and tie nets whole, on Metal2 and Metal3
if {[dict size $whole]} {
  route_pass whole $whole $min_layer-$eco_max_layer $reports.whole.drc.rpt
  dict for {name net} $whole {
    if {[$net getWire] ne "NULL"} {
      stray_shapes $name [wire_shapes [$net getWire]]
    }
  }
}

# the cuts, for the splice to take off the nets that lost pins
set file [open $::env(ECO_CUTS) w]
set cut_count 0
dict for {name shapes} $cuts {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      puts $file [list $name via [$via getName] $x $y]
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      puts $file [list $name box [$layer getName] $x1 $y1 $x2 $y2]
    }
    incr cut_count
  }
  foreach shape [dict get $patches $name] {
    lassign $shape kind layer x1 y1 x2 y2
    puts $file [list $name patch [$layer getName] $x1 $y1 $x2 $y2]
  }
}
close $file
write_def $def_out

foreach fault $faults {
  puts "eco_route: $fault"
}
set result [expr {$violations || [llength $faults] ? "FAIL" : "PASS"}]
foreach name $upper_nets {
  puts "eco_route: $name gained a pin and had wires above $eco_max_layer, which it loses"
}
puts [format "eco_route: %s %d nets routed whole on %s-%s, of which %d had wires above, %d cut at %d shapes, %d router violations, %d antenna violations, %d faults, %.1f s" \
  $result [dict size $whole] $min_layer $eco_max_layer [llength $upper_nets] [dict size $cuts] $cut_count \
  $violations $antennas [llength $faults] [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
if {$result eq "FAIL"} {
  error "eco_route: routing failed, see $reports.*.drc.rpt and the lines above"
}
