set corner $::env(CHECK_CORNER)
set build $::env(CHECK_BUILD)
set kit $::env(CHECK_KIT)
set srams {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set_thread_count $::env(CHECK_THREADS)

# the sign-off run's parasitics of the corner where they exist and are newer than the layout,
# else the layout's own extraction
proc parasitics_of {level} {
  global build corner
  set signoff $build/signoff/$level/parasitics/$corner.spef
  set layout_def $build/$level/final.def
  if {[file exists $signoff] && (![file exists $layout_def] || [file mtime $signoff] >= [file mtime $layout_def])} {
    return [list $signoff "sign-off extraction"]
  }
  if {[file exists $signoff]} {
    puts "parasitics: $signoff is older than $layout_def and is not read"
  }
  set layout $build/$level/final.spef
  if {[file exists $layout]} {
    return [list $layout "layout extraction"]
  }
  error "no parasitics for $level: neither $signoff nor $layout"
}

# the whole hierarchy as one netlist, the partitions by their own netlist and parasitics
proc load_flat_design {} {
  global build corner kit srams
  set libraries [list $::env(CHECK_LIB_DIR)/sg13g2_stdcell_$corner.lib]
  foreach master $srams {
    lappend libraries $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
  }
  set netlists [list $build/ete_part/final.v $build/ete_top/final.v]
  foreach file [concat $libraries $netlists] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design ete_top

  set partitions [lsort [lmap cell [get_cells -filter "ref_name == ete_part" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "the top holds [llength $partitions] partitions, expected 4"
  }
  lassign [parasitics_of ete_top] top_spef top_source
  read_spef $top_spef
  lassign [parasitics_of ete_part] part_spef part_source
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }
  puts "parasitics: top from $top_source ($top_spef), partitions from $part_source ($part_spef)"
  if {$top_source eq $part_source} {
    set ::parasitics "$top_source parasitics"
  } else {
    set ::parasitics "top with $top_source, partitions with $part_source parasitics"
  }
  # the layout's own extraction is one file for every corner, at nominal RC
  if {[string match "*layout*" $::parasitics]} {
    append ::parasitics " (nominal RC at every corner)"
  }
  return $partitions
}

# the mode's constraints as after the tree, with every clock propagated
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[llength [all_clocks]] == 0} {
    error "$sdc defines no clock"
  }
}

source [file dirname [info script]]/annotation.tcl
