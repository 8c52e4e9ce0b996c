source flow/settings.tcl
read_db $build_dir/6_final.odb

# Clocks one SRAM through ten delay cells beside it, about 300 ps late.
set db [ord::get_db]
set block [ord::get_db_block]
set delay [$db findMaster HB4xp67_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
set pin [$sram findITerm clk]
set net [$pin getNet]
$pin disconnect
lassign [$sram getLocation] x y
for {set stage 0} {$stage < 10} {incr stage} {
  set cell [odb::dbInst_create $block $delay "late_clock_$stage"]
  $cell setLocation [expr {$x - 4000}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_$stage"]
  [$cell findITerm Y] connect $net
}
$pin connect $net
write_db $build_dir/checks/clocks_bad/damaged.odb
