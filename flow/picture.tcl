read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set channel [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {$class ne "BLOCK" && [string match "*FILLER*" [$master getName]]} continue
  if {[string match "TAPCELL*" [$master getName]]} continue
  set box [$inst getBBox]
  set group [lindex [split [$inst getName] .] 0]
  if {$class eq "BLOCK"} {
    set group macro
  }
  puts $channel "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
