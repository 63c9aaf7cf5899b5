source [file dirname [info script]]/common.tcl
source $results/outline.tcl

read_physical
read_libraries slow
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

initialize_floorplan -die_area $outline_die -core_area $outline_core -site CoreSite
make_layer_tracks
lassign $outline_die - - die_width die_height
lassign $outline_core core_left core_bottom core_right core_top
lassign $outline_band - - - band_top

# partitions in two rows of two above the band, all R0 with their pins south
set partitions [instances_of ete_part]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
foreach partition $partitions origin $outline_partition_origins {
  place_macro -macro_name [$partition getName] -location $origin -orientation R0 -exact
  $partition setPlacementStatus FIRM
}

# straw table at the band's west end, uplink FIFO at its east end, mirrored so that pins face north
set tables [instances_of RM_IHPSG13_1P_512x16*]
set fifos [instances_of RM_IHPSG13_2P_512x32*]
if {[llength $tables] != 2 || [llength $fifos] != 1} {
  error "expected two straw table SRAMs and one FIFO SRAM, found [llength $tables] and [llength $fifos]"
}
lassign $macro_halo sram_halo_x sram_halo_y
set x $core_left
foreach table $tables {
  lassign [master_size $table] width height
  place_macro -macro_name [$table getName] -location [list $x $core_bottom] -orientation MX -exact
  set x [expr {$x + $width + 2 * $sram_halo_x}]
}
set fifo [lindex $fifos 0]
lassign [master_size $fifo] width height
place_macro -macro_name [$fifo getName] -location [list [expr {$core_right - $width}] $core_bottom] -orientation MX -exact

# rows stop short of the partitions, and the SRAMs' wider halos are blockages
lassign $partition_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach sram [concat $tables $fifos] {
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set left [expr {max($core_left, [$box xMin] / double($unit) - $sram_halo_x)}]
  set right [expr {min($core_right, [$box xMax] / double($unit) + $sram_halo_x)}]
  create_blockage -region [list $left $core_bottom $right [expr {[$box yMax] / double($unit) + $sram_halo_y}]]
}

# the channels and margins carry only wires, with a whole cycle between registers in
# the band and in the partitions. The placer drifts logic into them, so they are closed
# to placement until the clock tree opens them to the trunk and to the repeaters of the
# long wires to the north partitions
create_blockage -region [list $core_left $band_top $core_right $core_top]

# half the width of each channel and margin is closed to cells here, and to wires in its
# own direction once the grid stands, so that the router can never fill more than half
# of its tracks
foreach strip [channel_strips] {
  lassign $strip direction left bottom right top
  set left [expr {max($left, $core_left)}]
  set right [expr {min($right, $core_right)}]
  set bottom [expr {max($bottom, $core_bottom)}]
  set top [expr {min($top, $core_top)}]
  create_blockage -region [list $left $bottom $right $top]
}

# links on the west edge in link order, link 0 southmost, each valid beside its data
set west_pins {}
foreach link {0 1 2 3} {
  lappend west_pins {*}[bus_bits link${link}_data] link${link}_valid
}
lappend west_pins core_rst_n
set span [expr {$side_pin_pitch * ([llength $west_pins] - 1)}]
place_pin_row $west_pins $side_pin_layer west [expr {($core_bottom + $band_top - $span) / 2}] $side_pin_pitch

# record bus and the uplink clock and reset on the east edge
set east_pins [concat rec_valid rec_ready [bus_bits rec_data] up_clk up_rst_n]
set span [expr {$side_pin_pitch * ([llength $east_pins] - 1)}]
place_pin_row $east_pins $side_pin_layer east [expr {($core_bottom + $band_top - $span) / 2}] $side_pin_pitch

# core clock at the south-west corner
place_pin_row core_clk $south_pin_layer south [expr {$core_left + $clock_pin_offset}] $south_pin_pitch

# scan ports along the south edge, each chain below the column of its partition. The
# east column's chains and the uplink chain end just west of the FIFO SRAM
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set west_scan {scan_en scan_mode}
set east_scan {}
foreach bit [bus_bits scan_in] {
  set index [string range $bit [string first \[ $bit] end]
  set side west
  foreach iterm [[[$block findBTerm $bit] getNet] getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] getName] eq "ete_part" && [[$cell getBBox] xMin] / double($unit) > $die_width / 2} {
      set side east
    }
  }
  if {[lindex $scan_clocks [expr {[string trim $index {[]}] - $scan_first}]] eq "up_clk"} {
    set side east
  }
  lappend ${side}_scan $bit scan_out$index
}
set span [expr {$south_pin_pitch * ([llength $west_scan] - 1)}]
place_pin_row $west_scan $south_pin_layer south [expr {($die_width - $span) / 2}] $south_pin_pitch
set fifo_left [expr {[[$fifo getBBox] xMin] / double($unit) - $sram_halo_x}]
set span [expr {$south_pin_pitch * ([llength $east_scan] - 1)}]
place_pin_row $east_scan $south_pin_layer south [expr {$fifo_left - 2 * $sram_halo_x - $span}] $south_pin_pitch
set south_pins [concat $west_scan $east_scan]

check_pins_placed [concat $west_pins $east_pins core_clk $south_pins]
swap_scan_flops

# the registers on the north partitions' buses stand at the foot of the margin or the channel
# that their wires take, so that the router takes that way: the north-west hits at the west
# margin, its results at the west side of the vertical channel, the north-east hits at its
# east side and its results at the east margin. They fill every other row below the clock
# trunk's rows, in the order of the pins
proc bus_registers {partition pattern} {
  concat {*}[bus_pins $partition $pattern]
}

# the registers of each pin, in the order of the pins from west to east
proc bus_pins {partition pattern} {
  set found {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x
    set registers {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set driver [expr {[$iterm isInputSignal] && [$other isOutputSignal]}]
      set load [expr {[$iterm isOutputSignal] && [$other isInputSignal]}]
      if {($driver || $load) && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend registers [list [$inst getName] $inst]
      }
    }
    if {[llength $registers]} {
      lappend found [list $x [lmap item [lsort -index 0 $registers] {lindex $item 1}]]
    }
  }
  lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}

foreach partition $partitions {
  set box [$partition getBBox]
  if {[$box xMax] / double($unit) < $die_width / 2} {
    set west_right [expr {[$box xMax] / double($unit)}]
  } else {
    set east_left [expr {[$box xMin] / double($unit)}]
  }
}
set channel_x [expr {($west_right + $east_left) / 2}]
set bus_top [expr {$band_top - $bus_depth}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($unit)}]

# registers in columns of bus_rows from x, eastward (step 1) or ending at x (step -1)
proc place_bus_feet {registers start step} {
  global bus_rows bus_pitch bus_top row_height
  set columns [expr {int(ceil([llength $registers] / double($bus_rows)))}]
  set k 0
  foreach register $registers {
    set column [expr {$k / $bus_rows}]
    set x [expr {$step > 0 ? $start + $column * $bus_pitch : $start - ($columns - 1 - $column) * $bus_pitch}]
    place_at_site $register $x [expr {$bus_top - 2 * $row_height * ($k % $bus_rows)}]
    incr k
  }
  return [expr {$columns * $bus_pitch}]
}

# the vertical channel takes the north-west results and the north-east hits. The north-west
# result registers of the bits farthest from it, a share channel_relief of the pins, stand at
# the west margin's foot beside the north-west hits instead. The north-east hits stay, since
# the dealer's own loads on their nets hold them to the channel wherever the register stands
foreach partition $partitions {
  set box [$partition getBBox]
  if {[$box yMin] / double($unit) < $band_top + 1.0} {
    continue
  }
  set hits [bus_registers $partition hit_*]
  if {[$box xMin] / double($unit) < $channel_x} {
    set result_pins [bus_pins $partition res_*]
    set moved [expr {int(round($channel_relief * [llength $result_pins]))}]
    set relieved [concat {*}[lrange $result_pins 0 [expr {$moved - 1}]]]
    set channel_results [concat {*}[lrange $result_pins $moved end]]
    set width [place_bus_feet $hits [expr {$core_left + $bus_gap}] 1]
    place_bus_feet $relieved [expr {$core_left + $bus_gap + $width}] 1
    place_bus_feet $channel_results [expr {$channel_x - $bus_gap}] -1
    puts "floorplan: [$partition getName] hits and $moved result pins at the west margin, [llength $result_pins] result pins in all"
  } else {
    place_bus_feet $hits [expr {$channel_x + $bus_gap}] 1
    place_bus_feet [bus_registers $partition res_*] [expr {$core_right - $bus_gap}] -1
  }
}

report_stage 2_floorplan 0
save_stage 2_floorplan
