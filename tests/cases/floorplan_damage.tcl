source flow/settings.tcl
read_db $build_dir/3_1_place_global.odb
set block [ord::get_db_block]

# One table macro turned to R0 puts its clock pin at the north end.
set macro [$block findInst {connection_table.bank\[5\].sram.macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# Two ingress pins trade places.
set first [lindex [[$block findBTerm {s_axis_tdata[3]}] getBPins] 0]
set second [lindex [[$block findBTerm {s_axis_tdata[4]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect

# One scan flop goes back to a plain flop master.
foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
      [$plain findITerm $pin] connect $net
    }
    break
  }
}

file mkdir $build_dir/cases
write_db $build_dir/cases/damaged.odb
