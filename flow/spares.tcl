set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# logic cells, in the band alone at the top
set region_top [[$block getDieArea] yMax]
foreach partition [instances_of ete_part] {
  set region_top [expr {min($region_top, [[$partition getBBox] yMin])}]
}
set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $region_top} {
    continue
  }
  lappend logic [list [$inst getName] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}

# row area open to cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $region_top} {
    continue
  }
  set open [expr {[$box dx] * double([$box dy])}]
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$dx > 0 && $dy > 0} {
      set open [expr {$open - $dx * double($dy)}]
    }
  }
  set row_area [expr {$row_area + $open / ($unit * $unit)}]
}

# the group's cells and the tie cells that its inputs need, within the library's fanout limit
set tie_fanout 8
set loads {low 0 high 0}
foreach name $spare_cells {
  set level [expr {$name in $spare_high ? "high" : "low"}]
  foreach mterm [[$db findMaster $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      dict incr loads $level
    }
  }
}
set ties {}
set group_masters {}
foreach {level master} {low sg13g2_tielo high sg13g2_tiehi} {
  dict set ties $level [expr {([dict get $loads $level] + $tie_fanout - 1) / $tie_fanout}]
  lappend group_masters {*}[lrepeat [dict get $ties $level] $master]
}
set group_area 0.0
set group_width 0
foreach name [concat $spare_cells $group_masters] {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  incr group_width [$master getWidth]
}

# the pitch that gives the share over the open rows. Whole rows of squares are fitted to the
# height of the logic first, no taller than the pitch, and then as many columns as keep each
# square at the pitch's area, because the band of the top is only 2.4 pitches tall
set pitch [expr {sqrt($row_area * $group_area / ($spare_share * $cell_area))}]
set xs [lsort -integer [lmap cell $logic {lindex $cell 1}]]
set ys [lsort -integer [lmap cell $logic {lindex $cell 2}]]
set left [lindex $xs 0]
set bottom [lindex $ys 0]
set width [expr {[lindex $xs end] - $left + 1}]
set height [expr {[lindex $ys end] - $bottom + 1}]
set rows [expr {max(1, int(ceil($height / ($pitch * $unit))))}]
set pitch_y [expr {$height / double($rows)}]
set columns [expr {max(1, int(ceil($width * $pitch_y / ($pitch * $pitch * $unit * $unit))))}]
set pitch_x [expr {$width / double($columns)}]
puts [format "spares: %.0f um2 of cells on %.0f um2 of open rows, group of %.1f um2, share %.4f, pitch %.1f um, grid %d x %d of %.1f x %.1f um" \
  $cell_area $row_area $group_area $spare_share $pitch $columns $rows [expr {$pitch_x / $unit}] [expr {$pitch_y / $unit}]]

# a group in the middle of the span of the logic in each square that holds some, which keeps
# the farthest cell of a square at its edge within half the square's sides
set squares {}
foreach cell $logic {
  lassign $cell name x y
  dict lappend squares [list [expr {int(($y - $bottom) / $pitch_y)}] [expr {int(($x - $left) / $pitch_x)}]] [list $x $y]
}
set groups {}
set count 0
foreach key [lsort -dictionary [dict keys $squares]] {
  set points [dict get $squares $key]
  set square_xs [lmap point $points {lindex $point 0}]
  set square_ys [lmap point $points {lindex $point 1}]
  set x [expr {([tcl::mathfunc::min {*}$square_xs] + [tcl::mathfunc::max {*}$square_xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$square_ys] + [tcl::mathfunc::max {*}$square_ys]) / 2.0}]
  set prefix [format spare_%03d [incr count]]

  set cells {}
  foreach name $spare_cells {
    set kind [regsub {^sg13g2_} $name {}]
    lappend cells [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$kind]
  }

  # inputs tied low or high, shared evenly between the tie cells of each
  set pins_by_level {low {} high {}}
  foreach inst $cells {
    set level [expr {[[$inst getMaster] getName] in $spare_high ? "high" : "low"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend pins_by_level $level $iterm
      }
    }
  }
  foreach {level master output} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
    set pins [dict get $pins_by_level $level]
    set count_ties [dict get $ties $level]
    for {set index 0} {$index < $count_ties} {incr index} {
      set kind [regsub {^sg13g2_} $master {}]
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      set net [odb::dbNet_create $block ${prefix}_${level}_$index]
      [$tie findITerm $output] connect $net
      lappend cells $tie
      for {set pin $index} {$pin < [llength $pins]} {incr pin $count_ties} {
        [lindex $pins $pin] connect $net
      }
    }
  }

  # side by side on the row nearest the centre, for legalization to settle
  set position [expr {round($x - $group_width / 2.0)}]
  foreach inst $cells {
    $inst setLocation $position [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr position [[$inst getMaster] getWidth]
  }
  lappend groups [list $prefix $x $y [llength $points] $cells]
}

# fixed and untouchable, so that the clock tree, the repairs and the ECO leave them alone
detailed_placement
set spares {}
foreach group $groups {
  foreach inst [lindex $group 4] {
    $inst setPlacementStatus FIRM
    lappend spares [$inst getName]
  }
}
set_dont_touch [get_cells $spares]
set_dont_touch [get_nets spare_*]
global_connect

# the middle of each group, and the distance from every logic cell to the nearest, once legal
set centres {}
foreach group $groups {
  lassign $group prefix - - - cells
  set lefts [lmap inst $cells {[$inst getBBox] xMin}]
  set rights [lmap inst $cells {[$inst getBBox] xMax}]
  set bottoms [lmap inst $cells {[$inst getBBox] yMin}]
  set tops [lmap inst $cells {[$inst getBBox] yMax}]
  dict set centres $prefix [list [expr {([tcl::mathfunc::min {*}$lefts] + [tcl::mathfunc::max {*}$rights]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$bottoms] + [tcl::mathfunc::max {*}$tops]) / 2}]]
}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_* $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] >= $region_top} {
    continue
  }
  set nearest 1e18
  dict for {prefix centre} $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  set nearest [expr {$nearest / double($unit)}]
  set unit_name [expr {[string first . $name] < 0 ? $design : [lindex [split $name .] 0]}]
  if {![dict exists $units $unit_name]} {
    dict set units $unit_name {0 0.0}
  }
  lassign [dict get $units $unit_name] cells farthest
  dict set units $unit_name [list [incr cells] [expr {max($farthest, $nearest)}]]
}

set file [open $results/5_dpl_spares.rpt w]
puts $file [format "share %.4f, pitch %.1f um, grid %d x %d, %d groups of %.1f um2, %d cells" $spare_share $pitch $columns \
  $rows [llength $groups] $group_area [llength $spares]]
puts $file [format "%-24s %7s %12s" unit cells farthest_um]
set worst 0.0
foreach unit_name [lsort [dict keys $units]] {
  lassign [dict get $units $unit_name] cells farthest
  puts $file [format "%-24s %7d %12.1f" $unit_name $cells $farthest]
  set worst [expr {max($worst, $farthest)}]
}
puts $file [format "%-12s %10s %10s %7s" group x_um y_um logic]
foreach group $groups {
  lassign $group prefix - - logic_cells
  lassign [dict get $centres $prefix] x y
  puts $file [format "%-12s %10.2f %10.2f %7d" $prefix [expr {$x / double($unit)}] [expr {$y / double($unit)}] $logic_cells]
}
close $file
puts [format "spares: %d groups, %d cells of %.0f um2, every logic cell within %.1f um of a group" [llength $groups] \
  [llength $spares] [expr {[llength $groups] * $group_area}] $worst]
