source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# MODE AND CORNER
# One mode and corner a session, because with several corners loaded the
# fast view took the slow clock-to-output and would hide hold misses at the
# chip level.
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  typical { set libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] }
  default { error "unknown corner $corner" }
}
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $handoff_dir/toe_${mode}_$corner.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics were extracted, so the layout is not routed"
}
if {$mode eq "func"} {
  file rename -force $spef $handoff_dir/toe_$corner.spef
} else {
  file delete $spef
}
set_propagated_clock [all_clocks]

# CONSTRAINTS
# The ports get no driving cell here, so that the view carries no driver of
# ours in its arcs, and the chip's own drivers are added once at the top.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_drive 0 [all_inputs]

# VIEWS
write_timing_model -library_name toe_${mode}_$corner $handoff_dir/toe_${mode}_$corner.lib
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff_dir/toe_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/toe.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $handoff_dir/toe.v
}
