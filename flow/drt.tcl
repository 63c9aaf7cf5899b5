source [file dirname [info script]]/common.tcl

# detailed routing starts only from a global route that met timing or nearly so
set file [open $results/7_grt.rpt]
regexp {setup_wns (\S+)} [read $file] -> global_slack
close $file
if {$global_slack < $route_slack_limit} {
  error "setup slack at global route is $global_slack ns, under $route_slack_limit ns: repair before routing"
}

load_stage 7_grt
read_guides $results/7_grt.guide
read_constraints_after_tree
set_routing_layers -signal $min_layer-$max_layer -clock $clock_trunk_layers

detailed_route -output_drc $results/8_drt_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# the router's antenna check passed wires to the partitions' input pins that sign-off's check
# finds over the limit (release 1.6 flow, Metal4 at u_part3/scan_in[1]), so over blocks the
# routed layout is checked as sign-off checks it, and each gate pin named gets a diode
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set pin_diodes 0
set rounds [expr {[llength [instances_of ete_part]] ? 4 : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
  write_def $results/8_drt_check.def
  exec env ANTENNA_DEF=$results/8_drt_check.def ANTENNA_REPORT=$results/8_drt_check_antenna.rpt \
    ANTENNA_PINS=$results/8_drt_check_pins.txt {*}$::env(ANTENNA_CHECKER) $flow_dir/antenna_check.tcl \
    > $results/8_drt_check.log 2>@1
  set file [open $results/8_drt_check_pins.txt]
  set pins [split [string trim [read $file]] \n]
  close $file
  puts "antenna: round $round, [llength $pins] gate pins over the limit in the sign-off check"
  if {![llength $pins]} {
    break
  }
  if {$round == $rounds} {
    error "antenna: gate pins still over the limit after [expr {$rounds - 1}] rounds of diodes: [join $pins {, }]"
  }

  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets {}
  foreach line $pins {
    lassign $line net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "antenna: no pin $pin_name on net $net_name"
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master antenna_pin_[incr pin_diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set nets $net_name $net
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $results/8_drt_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}

set antennas [check_antennas -report_file $results/8_drt_antenna.rpt]
global_connect
save_stage 8_drt
report_stage 8_drt 0 [list router_violations [router_violations $results/8_drt_drc.rpt] antenna_violations $antennas pin_diodes $pin_diodes]
