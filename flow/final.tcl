source flow/settings.tcl
source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_4_via_caps.odb

# FILL
# Plain fillers carry only the rails, so they can go in after routing without
# touching a wire. Each gap takes fillers of its neighbours' flavour.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# VIEWS
write_db $build_dir/6_final.odb
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v
write_def $build_dir/6_final.def
