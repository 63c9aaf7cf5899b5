# the plain timer keeps its thread setting in its own namespace
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source [file dirname [info script]]/flat_design.tcl

set mode $::env(CHECK_MODE)
set view $::env(CHECK_VIEW)
set table $::env(CHECK_TABLE)
set label "edge_paths $mode $corner $view"

# the top as sign-off times it, each partition by its Liberty model of the corner
proc load_model_design {} {
  global build corner kit srams
  set libraries [list $::env(CHECK_LIB_DIR)/sg13g2_stdcell_$corner.lib]
  foreach master $srams {
    lappend libraries $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
  }
  lappend libraries $build/ete_part/ete_part_$corner.lib
  set netlist $build/ete_top/final.v
  set spef $build/signoff/ete_top/parasitics/$corner.spef
  foreach file [concat $libraries $netlist $spef] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  if {[info commands ::ord::get_db] ne ""} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design ete_top
  read_spef $spef
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == ete_part" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "the top holds [llength $partitions] partitions, expected 4"
  }
  set ::parasitics "sign-off extraction parasitics"
  return $partitions
}

# every path through a pin, one a side and endpoint: side, endpoint, slack in ns, startpoint
proc paths_through {pin side} {
  set found {}
  foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [string map {\\ {}} [get_full_name [$path pin]]]
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    lappend found [list $end [expr {[$path slack] * 1e9}] $start]
  }
  return $found
}

if {[catch {
  switch $view {
    models {set partitions [load_model_design]}
    flat {set partitions [load_flat_design]}
    default {error "unknown view $view"}
  }
  if {$::parasitics ne "sign-off extraction parasitics"} {
    error "the layouts are timed with $::parasitics, not with the sign-off extraction alone"
  }
  read_mode_constraints $::env(CHECK_SDC)
  set unannotated [unannotated_drivers]
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics, such as [lindex $unannotated 0]"
  }

  set output [open $table w]

  # the register at the mean clock arrival, from which the constraints count the top's port
  # budgets. The mean differs between the views, because the models hide the partitions'
  # registers
  if {[info commands at_mean_arrival] ne ""} {
    foreach clock [all_clocks] {
      set outside [at_mean_arrival $clock]
      if {![dict exists $outside -reference_pin]} {
        continue
      }
      set pin [get_pins [dict get $outside -reference_pin]]
      puts $output [join [list reference [get_full_name $clock] [string map {\\ {}} [get_full_name $pin]] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
    }
  }

  # pairs of the edge: an input pin with each endpoint behind it, an output pin with each
  # endpoint that it feeds
  set rows 0
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[regexp {/clk$} $name]} {
        continue
      }
      foreach side {max min} {
        foreach found [paths_through $pin $side] {
          lassign $found end slack start
          puts $output [join [list $direction $side $name $end [format %.6f $slack] $start] \t]
          incr rows
        }
      }
    }
  }
  close $output
  if {$rows == 0} {
    error "no path crosses a partition edge"
  }
} message]} {
  puts "$label: ERROR, $message"
  exit 2
}
puts "$label: $rows paths in $table, $::parasitics"
