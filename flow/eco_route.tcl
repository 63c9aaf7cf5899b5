source [file dirname [info script]]/common.tcl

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

# nets to route, each with a pin shape within the layers
set file [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not -exact [lsort -unique [lmap line [split [read $file] \n] {string trim $line}]] ""]
close $file
if {![llength $names]} {
  error "eco_route: $::env(ECO_NETS) names no net"
}
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name does not exist"
  }
  if {[$net isSpecial]} {
    error "eco_route: net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco_route: net $name still has its wire"
  }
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
  dict set routed $name $net
}

# the router moves and reroutes wires of ordinary nets around the ones that it routes, FIXED
# and dont_touch ones too, so every other net is special for this session, with its shapes
# copied into special wires, and its own wire is detached until the DEF is written
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    }
    $wire detach
  }
  $net setSpecial
  lappend held $net $wire
}
set cells [llength [$block getInsts]]

# route, with antenna violations mended by jumpers between the two layers, never by diodes
set_routing_layers -signal $min_layer-$eco_max_layer -clock $min_layer-$eco_max_layer
global_route -allow_congestion
repair_antennas -jumper_only
file delete $reports.drc.rpt
detailed_route -output_drc $reports.drc.rpt -verbose 1

# checks of the routed nets
set violations [router_violations $reports.drc.rpt]
set antennas 0
set faults {}
if {![file exists $reports.drc.rpt]} {
  lappend faults "the router wrote no report"
}
if {[llength [$block getInsts]] != $cells} {
  lappend faults "the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
dict for {name net} $routed {
  set count [check_antennas -net $name]
  if {$count} {
    incr antennas $count
    lappend faults "$name: $count antenna violations left, to be mended by another path or layer, not a diode"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "$name: not routed"
    continue
  }
  set stray {}
  foreach shape [wire_shapes $wire] {
    set layers [lindex $shape 1]
    if {[lindex $shape 0] eq "via"} {
      set layers [lmap box [$layers getBoxes] {$box getTechLayer}]
    }
    foreach layer $layers {
      if {[$layer getNumber] > [$top_layer getNumber]} {
        dict set stray [$layer getName] 1
      }
    }
  }
  if {[dict size $stray]} {
    lappend faults "$name: shapes on [dict keys $stray]"
  }
}
if {![design_is_routed -verbose]} {
  lappend faults "the routed nets do not all reach their pins"
}

# held nets get their own wires back
foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

# the whole layout checked again with every net as it will be written. The check also lists
# the faults that the released layout already has among cells and supplies, so only those of
# the routed nets count
file delete $reports.check.rpt
drt::check_drc -output_file $reports.check.rpt
if {![file exists $reports.check.rpt]} {
  lappend faults "the router's check wrote no report"
} else {
  set file [open $reports.check.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $routed $name]} {
          incr violations
          break
        }
      }
    }
  }
  close $file
}
write_def $def_out

foreach fault $faults {
  puts "eco_route: $fault"
}
set result [expr {$violations || [llength $faults] ? "FAIL" : "PASS"}]
puts [format "eco_route: %s %d nets routed on %s-%s, %d nets held, %d router violations, %d antenna violations, %d faults, %.1f s" \
  $result [dict size $routed] $min_layer $eco_max_layer [expr {[llength $held] / 2}] $violations $antennas [llength $faults] \
  [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
if {$result eq "FAIL"} {
  error "eco_route: routing of [dict size $routed] nets failed, see $reports.drc.rpt and the lines above"
}
