source flow/settings.tcl
source flow/load.tcl
source flow/routing.tcl
set ::clock_tree_built 1
load_stage 4_3_clock_align.odb

set block [ord::get_db_block]

routing_layers
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose

# REPAIR
# The slack is read on the global-route parasitics, and the repair runs on
# placement parasitics before the block is routed again from scratch. In run
# 25 the incremental router stopped the repair with GRT-0228 on an edge
# usage of 65535, an underflow of the router's own count.
estimate_parasitics -global_routing
set before [list [worst_slack -max] [worst_slack -min]]
estimate_parasitics -placement
repair_design
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
puts [format "worst setup and hold before repair %.1f %.1f ps" {*}$before]

# WIDE CLOCK NETS
# The trunk and the first levels of the core tree are on the wide rule. The
# layers that their guides take are reported below.
set wide_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match clock_wide* [$rule getName]]} {
    lappend wide_nets $net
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
set guide_layers [dict create]
foreach net $wide_nets {
  foreach guide [$net getGuides] {
    dict incr guide_layers [[$guide getLayer] getName]
  }
}
puts $channel "wide clock nets [llength $wide_nets], guides by layer: $guide_layers"
corner_slacks $channel

# CLOCK ARRIVAL
# Latest rise arrival at every core clock sink, slow corner, from the
# global-route parasitics.
# Each sink's place and arrival also go to clock_sinks.tsv for the map.
set arrivals {}
set sink_table [open $build_dir/clock_sinks.tsv w]
foreach pin [concat [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] [get_pins -hierarchical */clk -filter "direction == input"]] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL"} {
    set arrival [expr {[$path arrival] * 1e12}]
    lappend arrivals $arrival
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    puts $sink_table [format "%s\t%.2f\t%.2f\t%.1f" [get_full_name $pin] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $arrival]
  }
}
close $sink_table
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts $channel [format "clk sinks %d: earliest %.1f, 1st percentile %.1f, median %.1f, 99th percentile %.1f, latest %.1f ps" \
  $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count / 2}]] \
  [lindex $arrivals [expr {$count * 99 / 100}]] [lindex $arrivals end]]
close $channel
report_checks -path_delay max -format end -group_path_count 5 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
puts [exec cat $report]

write_db $build_dir/5_1_grt.odb
