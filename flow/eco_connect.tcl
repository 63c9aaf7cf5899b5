source [file dirname [info script]]/common.tcl

# the plan's abstract gates go to free spare cells found by query, nearest to the pins they
# join, and the plan's pins move to their new nets. No cell is added, moved or resized. Every
# net whose pins change loses its wire and is listed for the routing step, which holds the rest
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set gates {}
set moves {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    gate { lappend gates [lrange $line 1 end] }
    move { lappend moves [lrange $line 1 end] }
    default { error "eco: unread plan line: $line" }
  }
}
close $file
puts "eco: [llength $gates] spare gates and [llength $moves] moved pins planned"

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: the plan names net $name, which the database lacks"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the plan names instance $name, which the database lacks"
  }
  return $inst
}

# a spare is free while every input sits on its group's tie nets and its output drives nothing
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the cells that an existing net joins, by the position of its driver
proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set iterm [lindex [$net getITerms] 0]
  return [inst_center [$iterm getInst]]
}

# spare candidates by cell type, less those whose pins the router found shut in by other wires
set excluded {}
if {[info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)]} {
  set file [open $::env(ECO_EXCLUDE)]
  set excluded [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || ![regexp {^sg13g2_(\w+?)_\d+$} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  if {$name in $excluded} {
    puts "eco: $name is left out, since the router found no access to one of its pins"
    continue
  }
  if {[spare_free $inst]} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "eco: [llength $insts] free spare $kind cells"
}

# the points each gate joins: its existing input nets, the pins that will read its output and
# the other gates of the plan, once those have a place
set new_nets {}
foreach gate $gates {
  dict set new_nets [lindex $gate 2] {}
}
proc gate_points {gate placed} {
  global new_nets moves
  lassign $gate kind pins output
  set points {}
  foreach {pin net} $pins {
    if {[dict exists $new_nets $net]} {
      if {[dict exists $placed $net]} {
        lappend points [dict get $placed $net]
      }
    } else {
      lappend points [net_point [find_net $net]]
    }
  }
  foreach move $moves {
    lassign $move inst_name pin net
    if {$net eq $output} {
      lappend points [inst_center [find_inst $inst_name]]
    }
  }
  return $points
}

# a gate may also take a spare of another type with inputs tied together: an AOI21 with both
# AND inputs on one net is a NOR2, and a NAND2 or NOR2 with both inputs on one net an inverter
set stand_ins {
  inv {inv {A A} nand2 {A A B A} nor2 {A A B A}}
  nand2 {nand2 {A A B B}}
  nor2 {nor2 {A A B B} a21oi {A1 A A2 A B1 B}}
  a21oi {a21oi {A1 A1 A2 A2 B1 B1}}
  mux2 {mux2 {A0 A0 A1 A1 S S}}
}

# each gate goes to the nearest free spare that can take it, those with most known points first
set placed {}
set chosen {}
set remaining $gates
while {[llength $remaining]} {
  set best_index -1
  set best_count -1
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    set count [llength [gate_points [lindex $remaining $index] $placed]]
    if {$count > $best_count} {
      set best_index $index
      set best_count $count
    }
  }
  set gate [lindex $remaining $best_index]
  set remaining [lreplace $remaining $best_index $best_index]
  lassign $gate kind pins output
  set points [gate_points $gate $placed]
  if {![llength $points]} {
    error "eco: gate for $output joins nothing with a place"
  }
  set cx 0
  set cy 0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 0]}]
    set cy [expr {$cy + [lindex $point 1]}]
  }
  set cx [expr {$cx / [llength $points]}]
  set cy [expr {$cy / [llength $points]}]
  set nearest ""
  set nearest_distance 0
  foreach {spare_kind mapping} [dict get $stand_ins $kind] {
    if {![dict exists $free $spare_kind]} {
      continue
    }
    foreach inst [dict get $free $spare_kind] {
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
        set nearest_kind $spare_kind
        set nearest_mapping $mapping
      }
    }
  }
  if {$nearest eq ""} {
    error "eco: no free spare cell is left for a $kind gate"
  }
  dict set free $nearest_kind [lsearch -all -inline -not -exact [dict get $free $nearest_kind] $nearest]
  set mapped {}
  dict for {spare_pin plan_pin} $nearest_mapping {
    dict set mapped $spare_pin [dict get $pins $plan_pin]
  }
  set gate [list $kind $mapped $output]
  dict set placed $output [inst_center $nearest]
  set farthest 0
  lassign [inst_center $nearest] x y
  foreach point $points {
    set farthest [expr {max($farthest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  lappend chosen [list $nearest $gate $farthest]
}

# connections; every net that gains or loses a pin is routed again
set touched {}
set held_nets {}
set gained {}
set lost {}
proc touch {net} {
  global touched held_nets
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set held_nets [$net getName] $net
  }
  dict set touched [$net getName] $net
}

foreach item $chosen {
  lassign $item inst gate farthest
  lassign $gate kind pins output
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
  }
  # spares are dont_touch so that no repair takes them; the hold is lifted for the new wiring only
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set old [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
      }
      touch $net
      $iterm connect $net
    } else {
      if {![dict exists $pins $pin]} {
        error "eco: the plan gives no net to pin $pin of its $kind gate"
      }
      set source [dict get $pins $pin]
      set target [$block findNet $source]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $source]
      }
      touch $old
      $iterm disconnect
      touch $target
      $iterm connect $target
      dict set gained [$target getName] 1
    }
  }
  $inst setDoNotTouch 1
  lassign [inst_center $inst] x y
  puts [format "eco: spare %s (%s) at %.2f %.2f um takes %s, %.1f um from the farthest pin it joins" \
    [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $output \
    [expr {double($farthest) / $dbu}]]
}

foreach move $moves {
  lassign $move inst_name pin net_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set net [find_net $net_name]
  touch $old
  $iterm disconnect
  touch $net
  $iterm connect $net
  dict lappend lost [$old getName] $inst_name/$pin
  dict set gained $net_name 1
  puts "eco: $inst_name/$pin moves from [$old getName] to $net_name"
}

dict for {name net} $held_nets {
  $net setDoNotTouch 1
}

# the nets to route, each with what happened to it. A new net and a spare group's tie net are
# routed whole. A net of the release that gains a pin keeps its wire and gets a branch, and one
# that loses a pin keeps its wire but for the cut at that pin
set file [open $::env(ECO_NETS) w]
dict for {name net} $touched {
  set tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match spare_*_tie* [[$iterm getInst] getName]]} {
      set tie 1
    }
  }
  if {$tie && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins {}
  if {[$net getWire] eq "NULL"} {
    set kind [expr {$tie ? "tie" : "new"}]
  } else {
    set kind [expr {[dict exists $gained $name] ? ([dict exists $lost $name] ? "both" : "gain") : "lose"}]
    if {[dict exists $lost $name]} {
      set pins [dict get $lost $name]
    }
  }
  puts $file [list $name $kind {*}$pins]
}
close $file

set file [open $::env(ECO_SPARES) w]
foreach item $chosen {
  lassign $item inst gate farthest
  lassign [inst_center $inst] x y
  puts $file [format "%s %s %.2f %.2f %.1f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($farthest) / $dbu}] [lindex $gate 2]]
}
close $file

set left 0
dict for {kind insts} $free {
  incr left [llength $insts]
}
puts "eco: [llength $chosen] spares used, [dict size $touched] nets to route, $left free spare cells left"
write_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
