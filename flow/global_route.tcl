source flow/settings.tcl
source flow/load.tcl
set ::clock_tree_built 1
load_stage 4_2_cts.odb

set block [ord::get_db_block]

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose

# CLOCK TRUNK
# The trunk keeps the wide rule from the clock tree stage. The layers that
# its guides take are reported below.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}

# ANTENNAS
# ASAP7 states no antenna rules, so this normally finds nothing to repair.
estimate_parasitics -global_routing
repair_antennas -iterations 3
check_antennas

# REPORT
set report $build_dir/global_route.rpt
set channel [open $report w]
puts $channel "trunk nets [llength $trunk_nets]"
foreach net $trunk_nets {
  set layers {}
  foreach guide [$net getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  puts $channel "  [$net getName]: [lsort -unique $layers]"
}
corner_slacks $channel
close $channel
report_checks -path_delay max -format end -group_path_count 5 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
puts [exec cat $report]

write_db $build_dir/5_1_grt.odb
