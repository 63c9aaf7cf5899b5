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
set antennas [check_antennas -report_file $results/8_drt_antenna.rpt]
global_connect
save_stage 8_drt
report_stage 8_drt 0 [list router_violations [router_violations $results/8_drt_drc.rpt] antenna_violations $antennas]
