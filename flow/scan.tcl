set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# odb cannot swap masters with other pins, so each flop is rebuilt under its own name
proc swap_scan_flops {} {
  global scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
      if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        error "no scan twin for $master ([$inst getName])"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename ${name}_plain
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
}

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend flops [get_full_name $cell]
    }
  }
  return $flops
}

# columns of about scan_column um, walked up and down in turn, an even number
# in each chain's stripe so that every chain starts and ends at the south
proc order_by_location {names left right} {
  global scan_column
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set columns [expr {max(2, 2 * round(($right - $left) / (2.0 * $scan_column)))}]
  set width [expr {($right - $left) / double($columns)}]
  set keyed {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set column [expr {min($columns - 1, max(0, int(($x - $left) / $width)))}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $name]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc x_of {name} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}
}

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a synchronizer's first stage never ends a chain, so its output reaches no port
proc move_off_chain_end {names} {
  global sync_first_stage
  set last [expr {[llength $names] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $sync_first_stage [lindex $names $index]]} {
      break
    }
  }
  if {$index == $last} {
    return $names
  }
  set keep [lindex $names $index]
  concat [lreplace $names $index $index] [list $keep]
}

proc stitch_scan_chains {} {
  global scan_first scan_clocks
  set block [ord::get_db_block]
  set db [ord::get_db]
  # a partition's scan outputs drive the long wires of the top
  set buffer [$db findMaster sg13g2_buf_4]
  set stitched 0

  foreach clock [lsort -unique $scan_clocks] {
    set chains {}
    for {set k 0} {$k < [llength $scan_clocks]} {incr k} {
      if {[lindex $scan_clocks $k] eq $clock} {
        lappend chains [expr {$scan_first + $k}]
      }
    }
    set flops [scan_flops_of $clock]
    if {[llength $flops] < [llength $chains]} {
      error "scan: $clock has [llength $flops] scan flops for [llength $chains] chains"
    }

    # equal shares, cut into stripes from west to east
    set by_x {}
    foreach name $flops {
      lappend by_x [list [x_of $name] $name]
    }
    set by_x [lsort -real -index 0 $by_x]
    set count [llength $chains]
    set total [llength $by_x]
    for {set c 0} {$c < $count} {incr c} {
      set first [expr {$c * $total / $count}]
      set last [expr {($c + 1) * $total / $count - 1}]
      set share [lrange $by_x $first $last]
      set names {}
      foreach item $share {
        lappend names [lindex $item 1]
      }
      set chain [move_off_chain_end [order_by_location $names [lindex $share 0 0] [lindex $share end 0]]]
      set bit [lindex $chains $c]

      set source [scan_net [$block findBTerm "scan_in\[$bit\]"] "scan_in\[$bit\]"]
      foreach name $chain {
        set inst [$block findInst $name]
        set scan_in [$inst findITerm SCD]
        if {[$scan_in getNet] ne "NULL"} {
          $scan_in disconnect
        }
        $scan_in connect $source
        set source [scan_net [$inst findITerm Q] "${name}_scan_q"]
      }

      # the port leaves the tie that held it low in the netlist, for a buffer from the last flop
      set port [$block findBTerm "scan_out\[$bit\]"]
      set port_net [$port getNet]
      $port disconnect
      set loads 0
      foreach iterm [$port_net getITerms] {
        if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$port_net getBTerms]] == 0} {
        foreach iterm [$port_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $port_net
      } else {
        $port_net rename "[$port_net getName]_tied"
      }
      set port_net [odb::dbNet_create $block "scan_out\[$bit\]"]
      $port connect $port_net
      set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$bit"]
      [$drive findITerm A] connect $source
      [$drive findITerm X] connect $port_net
      incr stitched [llength $chain]
      puts "scan: chain $bit on $clock, [llength $chain] flops"
    }
  }

  set total [llength [instances_of sg13g2_sdf*]]
  if {$stitched != $total} {
    error "scan: $stitched of $total scan flops are on a chain"
  }
}
