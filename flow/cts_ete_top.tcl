source [file dirname [info script]]/common.tcl
source $results/outline.tcl

load_stage 5_dpl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign $outline_band - - - band_top

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# a buffer at x y that takes the clock from the net source and drives a new net. The net's
# name differs from the buffer's, since a parasitics file that maps one name to both leaves
# the net without its wire in the timer
proc trunk_stage {name master source x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at_site $inst $x $y
  [$inst findITerm A] connect $source
  set output [clock_net ${name}_out]
  [$inst findITerm X] connect $output
  return $output
}

proc pin_xy {iterm} {
  global unit
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($unit)}] [expr {$y / double($unit)}]
}

# the channels and margins take the trunk and the repeaters from here on
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == round($band_top * $unit) && [$box dx] == [[$block getCoreArea] dx]} {
    $blockage setSoft
  }
}

# partitions by quarter, and the channels between them
set partitions {}
set die_middle [expr {[[$block getDieArea] xMax] / 2.0 / $unit}]
foreach partition [instances_of ete_part] {
  set box [$partition getBBox]
  set side [expr {[$box xMin] / double($unit) < $die_middle ? "west" : "east"}]
  set row [expr {[$box yMin] / double($unit) < $band_top + 1.0 ? "south" : "north"}]
  dict set partitions $row$side $partition
}
if {[lsort [dict keys $partitions]] ne {northeast northwest southeast southwest}} {
  error "clock: expected four partitions in two rows of two, found [dict keys $partitions]"
}
set channel_x [expr {([[[dict get $partitions southwest] getBBox] xMax] + [[[dict get $partitions southeast] getBBox] xMin]) / 2.0 / $unit}]

# the pin's net keeps every sink until the trunk takes it over
set clock_port [$block findBTerm core_clk]
set pin_net [$clock_port getNet]
set box [$clock_port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
set sinks {}
foreach iterm [$pin_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "ete_part"} {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# from the south-west corner pin east along the band to the foot of the vertical channel
set run_y [expr {$band_top - $trunk_run_depth}]
set net [trunk_stage clock_trunk_run_0 $trunk_buffer $pin_net $pin_x $run_y]
set stages [expr {max(1, int(ceil(($channel_x - $pin_x) / $trunk_spacing)))}]
for {set k 1} {$k < $stages} {incr k} {
  set x [expr {$pin_x + $k * ($channel_x - $pin_x) / $stages}]
  set net [trunk_stage clock_trunk_run_$k $trunk_buffer $net $x $run_y]
}
set net [trunk_stage clock_trunk_foot $trunk_buffer $net $channel_x $run_y]

# up the channel to the node, halfway between the south branches, along the band's top, and
# the north ones, along the north partitions' side of the horizontal channel, so that the
# four branches are of one length
set south_y [expr {$band_top - $branch_run_depth}]
set north_y [expr {[[[dict get $partitions northwest] getBBox] yMin] / double($unit) - $branch_run_depth}]
set node_y [expr {($south_y + $north_y) / 2}]
set node_net [trunk_stage clock_trunk_node $trunk_buffer $net $channel_x [expr {$node_y - 3.78}]]

# matched branches: a driver at the node, a buffer where the branch turns and one below the pin
set ends {}
set turns {}
set offsets {southwest {-4.0 0.0} southeast {4.0 0.0} northwest {-4.0 3.78} northeast {4.0 3.78}}
foreach quarter {southwest southeast northwest northeast} {
  set partition [dict get $partitions $quarter]
  lassign [pin_xy [$partition findITerm clk]] end_x -
  lassign [dict get $offsets $quarter] offset_x offset_y
  set turn_y [expr {[string match south* $quarter] ? $south_y : $north_y}]
  set net [trunk_stage clock_trunk_branch_$quarter $trunk_buffer $node_net [expr {$channel_x + $offset_x}] [expr {$node_y + $offset_y}]]
  set net [trunk_stage clock_trunk_turn_$quarter $trunk_buffer $net [expr {$channel_x + $offset_x}] $turn_y]
  dict set turns $quarter $net
  set net [trunk_stage clock_trunk_end_$quarter $trunk_buffer $net $end_x $turn_y]
  [$partition findITerm clk] connect $net
  dict set ends $quarter $net
}

# the band's own sinks hang off taps ahead of the south branches' last buffers, the west half
# on the south-west partition's branch and the east half on the south-east one's
set taps {}
foreach {side quarter} {west southwest east southeast} {
  lassign [pin_xy [[dict get $partitions $quarter] findITerm clk]] tap_x -
  set tap_net [trunk_stage clock_tap_$side $trunk_buffer [dict get $turns $quarter] [expr {$tap_x + 8.0}] [expr {$south_y - 3.78}]]
  dict set taps $side $tap_net
}
foreach iterm $sinks {
  lassign [pin_xy $iterm] x -
  $iterm connect [dict get $taps [expr {$x < $channel_x ? "west" : "east"}]]
}

# the trees below the taps and the uplink clock's own, the gated nets first, so that the
# taps' trees see the delay behind each gate and balance the gated registers against the rest
set root_nets [list [[[$block findBTerm up_clk] getNet] getName] {*}[lmap net [dict values $taps] {$net getName}]]
set gated_nets [lmap gate [instances_of sg13g2_slgcp*] {[[$gate findITerm GCLK] getNet] getName}]
set_dont_touch [get_cells {clock_trunk_* clock_tap_*}]
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none {*}$::env(CTS_OPTIONS)]
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
}
clock_tree_synthesis -clk_nets $root_nets {*}$tree_options
assign_trunk_rule [clock_trunk_nets]
estimate_parasitics -placement

# the band's registers wait for the partitions' insertion, by the partitions' own views:
# buffers go in ahead of each tap until the mean arrival meets the pin's arrival plus the
# view's tree delay at the pin's slew
proc late_arrival {pin scene} {
  tee -quiet -variable text "report_arrival -scene $scene -digits 4 $pin"
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock: no rising arrival at $pin"
  }
  return $late
}

proc tap_registers {side} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [pin_xy [$inst findITerm CLK]] x -
    if {($x < $::channel_x) == ($side eq "west")} {
      lappend pins $name
    }
  }
  return $pins
}

set balance_file [open $results/6_cts_balance.rpt w]
set delay_count 0
foreach {side quarter} {west southwest east southeast} {
  set partition_pin "[[dict get $partitions $quarter] getName]/clk"
  set registers [tap_registers $side]
  for {set round 0} {$round < 12} {incr round} {
    set slew [get_property [get_pins $partition_pin] slew_max_rise]
    set target [expr {[late_arrival $partition_pin slow] + [view_insertion slow_1p08V_125C $slew]}]
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [late_arrival $pin slow]}]
    }
    set mean [expr {$total / [llength $registers]}]
    puts $balance_file [format "%-5s round %2d: registers %4d mean %.3f ns, partition %.3f ns (pin slew %.3f)" $side $round [llength $registers] $mean $target $slew]
    if {$round == 0} {
      set step 0.12
    } else {
      set step [expr {max(0.05, ($mean - $last_mean) / $added)}]
    }
    set added [expr {int(round(($target - $mean) / $step))}]
    if {$added <= 0} {
      break
    }
    set last_mean $mean
    set tap [$block findInst clock_tap_$side]
    unset_dont_touch [get_cells clock_tap_$side]
    set source [[$tap findITerm A] getNet]
    lassign [pin_xy [$tap findITerm A]] x y
    for {set k 0} {$k < $added} {incr k} {
      set name clock_tap_${side}_delay_[incr delay_count]
      [$tap findITerm A] disconnect
      set net [trunk_stage $name $tap_delay_buffer $source [expr {$x - 4.0 * $delay_count}] [expr {$y - 3.78}]]
      [$tap findITerm A] connect $net
      set source $net
    }
    set_dont_touch [get_cells clock_tap_*]
    estimate_parasitics -placement
  }
}
close $balance_file

# the legal places around the fixed trunk
detailed_placement

read_constraints_after_tree
repair_after_tree
global_connect

estimate_parasitics -placement
check_stage {}
report_clock_tree $results/6_cts_clock.rpt {slow fast} [partition_arrivals [dict values $partitions]]
report_stage_timing 6_cts
report_stage 6_cts
save_stage 6_cts
