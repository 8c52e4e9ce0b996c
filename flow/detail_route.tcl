source flow/settings.tcl
source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

# DETAILED ROUTE
# A first pass to GDS can stop the router after a few iterations and keep
# its violations on record. The router takes the number of its last
# iteration, counted from 0 (run 9 ran two with 1), so ROUTE_ITERATIONS is
# lowered by one. Without it the router runs to the end.
set iteration_options {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set iteration_options [list -droute_end_iter [expr {$::env(ROUTE_ITERATIONS) - 1}]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -save_guide_updates \
  {*}$iteration_options \
  -verbose 1

set violations [detailed_route_num_drvs]
set report [open $build_dir/detail_route.rpt w]
puts $report "router violations $violations"
close $report
puts "router violations $violations"

write_db $build_dir/5_2_route.odb
