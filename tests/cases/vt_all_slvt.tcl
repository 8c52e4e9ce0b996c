source flow/settings.tcl
read_db $build_dir/6_final.odb

# Turns every logic cell that has an SLVT twin into it.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
write_db $build_dir/checks/vt_bad/damaged.odb
