source flow/settings.tcl

set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/6_final.odb"}]
set limit 35.0

if {![file exists $final_db]} {
  puts "VT SHARE FAIL: no database $final_db"
  exit 1
}
read_db $final_db

# COUNT
# Logic cells only: taps, fillers and the macros are not cells of a flavour.
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}
if {[llength $unknown]} {
  puts "VT SHARE FAIL: cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "VT SHARE FAIL: no logic cells in $final_db"
  exit 1
}

set report [open $build_dir/vt_share.rpt w]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  puts $report [format "%-5s %7d cells %6.1f %%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
close $report
puts [exec cat $build_dir/vt_share.rpt]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "VT SHARE FAIL: SLVT is %.1f %% of %d cells, over %.0f %%" $share $total $limit]
  exit 1
}
puts [format "VT SHARE PASS: SLVT is %.1f %% of %d cells" $share $total]
