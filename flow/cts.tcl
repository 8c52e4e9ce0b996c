source flow/settings.tcl
source flow/load.tcl
load_stage 4_1_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Nets driven by the clock gates of one clock net.
proc gated_nets {net} {
  set gated {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      lappend gated [[$inst findITerm GCLK] getNet]
    }
  }
  return $gated
}

# SRAM CLOCK PINS
# The macros are taken off the core clock here and hung on the finished
# register tree below, so that they are clocked a little early.
set clock_net [port_net clk]
set sram_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend sram_pins $term
  }
}
foreach term $sram_pins {
  $term disconnect
}
puts "SRAM clock pins taken off clk: [llength $sram_pins]"

# LOAD CENTROID
# Gated registers count at their own place, not at their gate.
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach net [concat [list $clock_net] [gated_nets $clock_net]] {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] ne "CLK" || [string match ICG* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    lassign [center [$term getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
}
set centroid_x [expr {round($sum_x / $registers)}]
set centroid_y [expr {round($sum_y / $registers)}]
puts [format "core clock: %d registers, load centroid at %.1f %.1f um" $registers [um $centroid_x] [um $centroid_y]]

# TRUNK
# The trunk runs north from the southwest pin in the west channel, then east
# to the centroid, with a buffer beside the pin and then one every
# trunk_step. Each buffer is placed clear of the macros before legalization.
# With estimated M5 wires at the slow corner, two BUFx24, four BUFx12f and
# eight INVx13 stages all took 165 to 200 ps over the 265 um, since the wire
# sets the delay. Three BUFx16f stages 130 um apart hold the slew near 25 ps.
# Every buffer of the tree is SLVT, which took about 30 ps off the
# insertion delay for a few hundred cells.
set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_step [dbu 130.0]
lassign [center [$block findBTerm clk]] pin_x pin_y
set core [$block getCoreArea]
set corner_x [expr {max($pin_x, [$core xMin] + [dbu 2.0])}]
set corner_y $centroid_y
set route [list [list $corner_x [expr {[$core yMin] + [dbu 2.0]}]] [list $corner_x $corner_y] [list $centroid_x $centroid_y]]

# Macro outlines are read once, since the placement loops below call this
# for every buffer and gate.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_of_macros {x y} {
  set margin [ord::microns_to_dbu 3.0]
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
      set y [expr {$y < ($y_min + $y_max) / 2 ? $y_min - $margin : $y_max + $margin}]
    }
  }
  return [list $x $y]
}

# Points along the path at each step, and always at its end. A point within
# half a step of the end moves to the end.
set points [list [lindex $route 0]]
set travelled 0
set next_point $trunk_step
foreach start [lrange $route 0 end-1] end [lrange $route 1 end] {
  lassign $start x0 y0
  lassign $end x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$next_point <= $travelled + $length} {
    set fraction [expr {double($next_point - $travelled) / $length}]
    lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    incr next_point $trunk_step
  }
  incr travelled $length
}
if {$travelled - ($next_point - $trunk_step) < $trunk_step / 2} {
  set points [lrange $points 0 end-1]
}
lappend points [lindex $route end]

# Only 0.032 um and then 0.16 um are legal widths on M6 and M7, so the wide
# rule takes 0.16 um there. That cuts the trunk's resistance by five.
create_ndr -name clock_wide -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
set input_net $clock_net
set trunk_nets [list $clock_net]
set stage 0
foreach point $points {
  set buffer [odb::dbInst_create $block $trunk_buffer "clock_trunk_$stage"]
  $buffer setLocation {*}[clear_of_macros {*}$point]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set input_net [odb::dbNet_create $block "clock_trunk_${stage}_out"]
  $input_net setSigType CLOCK
  [$buffer findITerm Y] connect $input_net
  lappend trunk_nets $input_net
  incr stage
}
set tap_net $input_net
puts "core clock trunk: $stage buffers"

# Every sink moves from the pin's net to the tap.
foreach term [$clock_net getITerms] {
  if {[$term getInst] ne [$block findInst clock_trunk_0]} {
    $term disconnect
    $term connect $tap_net
  }
}
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_wide -net [$net getName]
}

# FABRIC CLOCK GATES
# Each hclk gate moves to the centroid of its registers, where CTS puts the
# root of the tree below it. Left where placement put it, a gate drove up to
# 100 um of wire to that root and took 80 ps instead of 40.
foreach net [gated_nets [port_net hclk]] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [center [$term getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    set gate [[$net getFirstOutput] getInst]
    $gate setLocation {*}[clear_of_macros [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  }
}
detailed_placement
foreach net [lrange $trunk_nets 0 end-1] {
  foreach term [$net getITerms] {
    [$term getInst] setPlacementStatus FIRM
  }
}

# GATE CLONES
# Each core clock gate is split into clones that drive one local cluster of
# its registers each, at most 20 within a 30 um half-perimeter, so that the
# gates are leaves of the tree and their registers hang directly on them.
# With one gate a register bank and a tree below each, gated registers came
# up to 200 ps after free ones, and a gate's enable had to arrive that much
# earlier than the registers it holds.
set cluster_size 20
set cluster_span [dbu 30.0]
set clone_master [$db findMaster ICGx4_ASAP7_75t_SL]

proc split_cluster {terms} {
  global cluster_size cluster_span
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [center [$term getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] <= $cluster_size && $width + $height <= $cluster_span} {
    return [list $terms]
  }
  set keyed {}
  foreach term $terms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $term]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 $half-1]] [split_cluster [lrange $sorted $half end]]]
}

set clone_count 0
set core_gated_nets [gated_nets $tap_net]
foreach net $core_gated_nets {
  set gate [[$net getFirstOutput] getInst]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  $gate swapMaster $clone_master
  set member $gate
  foreach cluster [split_cluster $loads] {
    if {$member eq ""} {
      set name "[$gate getName]_clone_$clone_count"
      set member [odb::dbInst_create $block $clone_master $name]
      foreach pin {CLK ENA SE} {
        [$member findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "${name}_out"]
      $output setSigType CLOCK
      [$member findITerm GCLK] connect $output
      foreach term $cluster {
        $term disconnect
        $term connect $output
      }
      incr clone_count
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach term $cluster {
      lassign [center [$term getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $member setLocation {*}[clear_of_macros [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]]
    $member setPlacementStatus PLACED
    set member ""
  }
}
puts "core clock gates: [llength $core_gated_nets], [expr {[llength $core_gated_nets] + $clone_count}] with their clones"
detailed_placement

set fabric_net [port_net hclk]
set tree_nets [concat [list $tap_net $fabric_net] [gated_nets $fabric_net]]

# TREE
# The tree is built below the tap, where CTS puts the gates on a tree of
# their own and balances it against the registers' tree. Buffers stand 110
# um apart, since the clock nets run on M6 and M7, whose resistance is about
# two thirds of M5's. A leaf of 60 registers over 60 um gave up to 150 ps of
# clock slew at the typical corner in run 15 against 60 ps, so leaves now
# take 30 registers or 20 gates within 40 um. hclk gets a small tree of its
# own.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# The names go in as one plain string, since a Tcl list would brace the
# escaped brackets of bus names and CTS would not find them.
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets { $net getName }] " "] \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 20 \
  -macro_clustering_max_diameter 40 \
  -distance_between_buffers 110
repair_clock_nets

# UPPER TREE RULE
# Only the trunk keeps a wide rule. On run 16's tree, global routing was still
# clearing overflow after 69 rounds with the nets above the leaves wide on M7
# (217 overflows on M7 and 45 on M6 after three rounds), and had none once
# those 77 nets, 3 of them on the tree builder's own rule, were on the
# default rule.
set narrowed 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr narrowed
  }
}
puts "core tree nets above the leaves back on the default rule: $narrowed"

# SRAM CLOCKS
# Each SRAM clock pin gets a leaf buffer of its own, placed beside the pin
# and fed by the net above the nearest leaf of the ungated register tree, so
# the SRAM is clocked with the registers around it. Hung on a leaf net
# itself, the pin took a wire around its macro's M1 to M4 blockage, and the
# router made that up to 230 ps long. Leaves that feed clock gates belong to
# the gates' own tree.
proc feeds_gate {net} {
  foreach term [$net getITerms] {
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_buffer {term} {
  set inst [$term getInst]
  return [expr {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"}]
}

proc leaf_buffers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![tree_buffer $term]} {
      continue
    }
    set inst [$term getInst]
    set output [[$inst findITerm Y] getNet]
    set branches 0
    foreach load [$output getITerms] {
      if {[tree_buffer $load]} {
        incr branches
      }
    }
    if {$branches} {
      lappend found {*}[leaf_buffers $output]
    } elseif {![feeds_gate $output]} {
      lappend found $inst
    }
  }
  return $found
}

set leaves [leaf_buffers $tap_net]
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
set sram_index 0
foreach term $sram_pins {
  lassign [center $term] x y
  set near {}
  foreach leaf $leaves {
    lassign [center $leaf] leaf_x leaf_y
    lappend near [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  set leaf [lindex [lsort -integer -index 0 $near] 0 1]
  set macro_box [[$term getInst] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set name clock_sram_$sram_index
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation [expr {$x + $side * [dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $term connect $output
  incr sram_index
}
detailed_placement

# BALANCE
source flow/clock_balance.tcl
balance_clock_tree placement

# SCAN ORDER
# The core chains are stitched again now that the leaves exist, leaf net by
# leaf net, so that a shift path mostly joins two flops on one leaf and needs
# no hold buffer. Stitched by place alone, 19,475 of run 9b's 26,038 hold
# buffers sat in front of scan inputs. Ports, lengths and domains stay.
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ ""} [$inst getName]] $inst
  }
}
set chains {}
set chain_file [open $build_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[string match "chain *" $line]} {
    if {[info exists members]} {
      lappend chains [list $clock $members]
    }
    set clock [lindex $line 2]
    set members {}
  } elseif {[dict exists $flops_by_name $line]} {
    lappend members [dict get $flops_by_name $line]
  } else {
    error "scan flop $line not found"
  }
}
lappend chains [list $clock $members]
close $chain_file

set core_flops {}
set core_chains {}
foreach chain $chains {
  if {[lindex $chain 0] eq "clk"} {
    lappend core_chains [llength $core_chains]
    lappend core_flops {*}[lindex $chain 1]
  }
}

set leaves_by_net [dict create]
foreach flop $core_flops {
  dict lappend leaves_by_net [[$flop findITerm CLK] getNet] $flop
}

set leaf_keys {}
foreach {net flops} $leaves_by_net {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set band [expr {int([um [expr {$sum_y / [llength $flops]}]] / 30.0)}]
  lappend leaf_keys [list $band [expr {$band % 2 == 0 ? $x : -$x}] $flops]
}
set leaf_keys [lsort -integer -index 1 $leaf_keys]
set leaf_keys [lsort -integer -index 0 $leaf_keys]

# Within a leaf each flop goes to the nearest one not yet taken.
set order {}
set last_x 0
set last_y 0
foreach entry $leaf_keys {
  set remaining [lindex $entry 2]
  while {[llength $remaining]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $remaining {
      lassign [center $flop] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order $flop
    lassign [center $flop] last_x last_y
  }
}

set synchronizers {}
foreach flop $core_flops {
  if {[regexp {\.(first_reg|stage\\?\[\d+\\?\]_reg)$} [$flop getName]]} {
    lappend synchronizers $flop
  }
}

set start 0
foreach index $core_chains {
  set length [llength [lindex $chains $index 1]]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
    if {[lindex $chain $last] ni $synchronizers} {
      break
    }
  }
  if {$last != $length - 1} {
    set flop [lindex $chain $last]
    set chain [lreplace $chain $last $last [lindex $chain end]]
    set chain [lreplace $chain end end $flop]
  }
  lset chains $index 1 $chain
}

foreach flop $core_flops {
  [$flop findITerm SI] disconnect
}
foreach index $core_chains {
  set chain [lindex $chains $index 1]
  set previous [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_pin [[$block findInst "scan_out_buffer_$index"] findITerm A]
  $out_pin disconnect
  $out_pin connect $previous
}

# Buffers that only fed scan inputs are left without loads.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts "core scan chains stitched by leaf: [dict size $leaves_by_net] leaf nets, $removed unloaded buffers removed"

set chain_file [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  puts $chain_file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
  foreach flop $flops {
    puts $chain_file [string map {\\ ""} [$flop getName]]
  }
  incr index
}
close $chain_file

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set time [arrival $pin]
  if {$time ne ""} {
    set register_sum [expr {$register_sum + $time}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]

set report [open $build_dir/cts_sram.rpt w]
puts $report [format "mean register clock arrival %.1f ps" $register_mean]
foreach term $sram_pins {
  set inst [$term getInst]
  set time [arrival [get_pins [$inst getName]/clk]]
  puts $report [format "%-48s %-26s %7.1f ps" [$inst getName] [[$term getNet] getName] [expr {$time - $register_mean}]]
}
close $report
puts [exec cat $build_dir/cts_sram.rpt]

# REPAIR
# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIE CELLS
# Synthesis leaves one tie cell for each constant net, and repair_design does
# not buffer a tie net. In run 9b one tie cell drove 529 pins across the core
# with a 9.3 ns slew, so every load now gets a tie cell of its own beside it.
foreach {cell pin} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside the pin. In run 15
# 22 ports (ahb_haddr among them) still met logic directly after repair.
estimate_parasitics -placement
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
# Setup repair is bounded in passes. Paths that miss by more than buffering
# and sizing can mend otherwise keep it going for hours.
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
set report $build_dir/cts.rpt
set channel [open $report w]
puts $channel "trunk buffers [llength [lrange $trunk_nets 1 end]]"
corner_slacks $channel
close $channel
report_clock_skew >> $report
report_clock_latency >> $report
report_checks -path_delay max -format end -group_path_count 5 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
puts [exec cat $report]

write_db $build_dir/4_2_cts.odb
