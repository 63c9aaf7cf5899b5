# nets named by the router's markers
proc marker_nets {file_name} {
  set names {}
  if {[file exists $file_name]} {
    set file [open $file_name]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
          lappend names $name
        }
      }
    }
    close $file
  }
  lsort -unique $names
}

# gate pins under a violated ratio in the router's antenna report, as net and pin pairs
proc antenna_gate_pins {file_name} {
  set pairs {}
  set file [open $file_name]
  set net {}
  set pin {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      set net [string map {\\ {}} $name]
      set pin {}
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin [string map {\\ {}} $name]
    } elseif {$pin ne {} && [string match *VIOLATED* $line]} {
      lappend pairs [list $net $pin]
      set pin {}
    }
  }
  close $file
  lsort -unique $pairs
}

# The last markers of a tight spot. Each round takes the wires off the nets of every marker,
# puts a diode at every gate pin over an antenna limit, and routes those nets again, because
# the router's own iterations stop once the count falls slowly.
proc route_last_markers {drc_report antenna_report rounds} {
  global min_layer max_layer
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  set violations [router_violations $drc_report]
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 1} {$round <= $rounds && ($violations || $antennas)} {incr round} {
    set names [marker_nets $drc_report]
    set pins [antenna_gate_pins $antenna_report]
    puts "route: round $round, $violations markers on [llength $names] nets, $antennas antenna nets with [llength $pins] gate pins"

    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach pair $pins {
      lassign $pair net_name pin_name
      set net [$block findNet $net_name]
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$net eq "NULL" || $inst eq "NULL"} {
        error "route: no pin $pin_name on net $net_name"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "route: no pin $pin_name on net $net_name"
      }
      lassign [$iterm getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master route_diode_[incr diodes]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend names $net_name
    }
    if {[llength $pins]} {
      detailed_placement
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route: no net $name of a marker"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set violations [router_violations $drc_report]
    set antennas [check_antennas -report_file $antenna_report]
  }
  puts "route: $violations markers and $antennas antenna nets left, $diodes diodes added"
  list $violations $antennas $diodes
}
