source flow/settings.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/3_1_place_global.odb
source $platform_dir/setRC.tcl
read_sdc $::env(FLOW_SDC)

# SETUP REPAIR
# Run 16's netlist placed at -57.9 ps, with every failing endpoint behind one
# table register (reasm_entry). On that placement, Vt swaps and sizing took
# it to +0.2 ps with 119 cells changed. The step is a stage of its own, so
# that a change to it does not place the block again; CI stops before it.
estimate_parasitics -placement
set before [list [worst_slack -max] [total_negative_slack -max]]
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_passes 10

# REPORT
estimate_parasitics -placement
set report $build_dir/3_2_place_repair.rpt
set channel [open $report w]
puts $channel [format "before repair: worst setup %.1f ps, total %.1f ps" {*}$before]
close $channel
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -format end -group_path_count 5 >> $report
puts [exec cat $report]

write_db $build_dir/3_2_place_repair.odb
