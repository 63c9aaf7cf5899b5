source [file dirname [info script]]/common.tcl

set views $::env(VIEWS_DIR)
file mkdir $views

# the database as the DEF gives it, so that every cut keeps the technology LEF's resistance,
# ten times what the flow's setRC.tcl gives the vias for its own estimates. The ECO stage
# takes the same extraction of the routed layout (SPEF_STAGE 8_drt)
set stage [expr {[info exists ::env(SPEF_STAGE)] ? $::env(SPEF_STAGE) : "final"}]
read_physical
read_def $results/$stage.def

# one extraction at nominal, with the capacitance spread of the kit's other rule sets: the
# slow corner is timed with 12% more and the fast corner with 12% less, at nominal resistance
set corner_scale {typ_1p20V_25C 1.0 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# each factor counts from the extraction, not from the last one given
set file [open $views/parasitics.txt w]
dict for {corner scale} $corner_scale {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $views/${design}_$corner.spef
  puts $file [format "%-16s capacitance x%.2f, resistance x1.00" $corner $scale]
}
close $file
