source [file dirname [info script]]/common.tcl

load_stage 3_pdn
set_routing_layers -signal $min_layer-$max_layer

global_placement -timing_driven -density $place_density

# chains follow the placement, then scan_en and the long chain wires get buffers
stitch_scan_chains
estimate_parasitics -placement

# the functional constraints hold the test controls by case analysis, and the repair
# leaves the nets of such ports unbuffered, so the cases are lifted for the repair alone
set cases {}
set file [open $::env(SDC_FILE)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
    lappend cases $line
    eval unset_case_analysis $objects
  }
}
close $file
repair_design
foreach line $cases {
  eval $line
}

global_placement -incremental -timing_driven -density $place_density

global_connect
estimate_parasitics -placement
check_stage
report_stage 4_gpl
save_stage 4_gpl
