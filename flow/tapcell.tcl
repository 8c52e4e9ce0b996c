source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/2_1_floorplan.odb

# Rows within the halo of a macro are cut, so no cell abuts a macro edge.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

write_db $build_dir/2_2_tapcell.odb
