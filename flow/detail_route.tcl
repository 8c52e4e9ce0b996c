source flow/settings.tcl
source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

# DETAILED ROUTE
# A first pass to GDS can stop the router after a few iterations and keep
# its violations on record. The default routes to the end.
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -save_guide_updates \
  -droute_end_iter $route_iterations \
  -verbose 1

set violations [detailed_route_num_drvs]
set report [open $build_dir/detail_route.rpt w]
puts $report "router violations $violations"
close $report
puts "router violations $violations"

write_db $build_dir/5_2_route.odb
