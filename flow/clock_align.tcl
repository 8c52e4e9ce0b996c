source flow/settings.tcl
source flow/load.tcl
source flow/routing.tcl
source flow/clock_balance.tcl
set ::clock_tree_built 1
load_stage 4_2_cts.odb

set block [ord::get_db_block]

# UPPER TREE RULE
# The first levels of the core tree are wide on M6 and M7 like the trunk.
# On run 17's tree at global route, the 42 nets of levels 0 to 4 took the
# latest sink from 398.6 to 377.5 ps and the median from 347.0 to 321.7 ps
# with no overflow. All 77 nets above the leaves had overflowed in run 16.
# Level 4 stays on the default rule. In run 24 two of its wide nets kept
# the alignment stage's global route in overflow for 131 extra iterations
# (1 h 46 min), until the router dropped their rule itself. The root net
# (level 0) stays on the default rule too. In run 27 the root of the core
# tree kept the alignment stage's route in overflow for 50 extra iterations
# (27 minutes) until the router dropped its rule, and the global route
# stage that followed was still in overflow after 57 extra iterations when
# it was stopped. Without the root's rule the alignment route needed 5.
set wide_nets 0
foreach net [$block getNets] {
  if {[regexp {^clknet_(\d+)_.*clock_trunk_} [$net getName] -> level] && $level >= 1 && $level <= 3} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr wide_nets
  }
}
puts "core tree nets on the wide rule: $wide_nets"

# ALIGNMENT
# The groups are aligned on global-route parasitics. Delay buffers put into
# the database after a global route leave the estimator inconsistent
# (EST-0104), so the stage ends here and the next one routes afresh.
routing_layers
global_route -congestion_iterations 100 -verbose
align_clock_tree global_routing
check_placement

write_db $build_dir/4_3_clock_align.odb
