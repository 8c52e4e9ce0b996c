source flow/settings.tcl

set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_1_floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/3_1_place_global.odb"}]
foreach file [list $floorplan_file $placed_file] {
  if {![file exists $file]} {
    puts "fail  $file is missing"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
  }
}

set failures 0
proc verdict {good text} {
  global failures
  if {$good} {
    puts "pass  $text"
  } else {
    puts "fail  $text"
    incr failures
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# UTILIZATION AT THE FLOORPLAN
set block [open_block $floorplan_file]
set core [$block getCoreArea]
set core_width [um $block [$core dx]]
set core_height [um $block [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]

# Once the RTL is frozen the outline is held, and later RTL changes move
# the utilization instead, so the outline itself is checked.
if {[info exists frozen_core]} {
  lassign $frozen_core frozen_width frozen_height
  verdict [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
    [format "core outline %.3f x %.3f um, frozen at %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
  puts [format "note  utilization %.1f%% at the floorplan, %.0f%% at RTL freeze" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  verdict [expr {abs($utilization - $target_utilization) <= 0.005}] \
    [format "utilization %.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set ratio [expr {$core_height / $core_width}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.01}] [format "core %.2f x %.2f um, %.3f:1 tall" $core_width $core_height $ratio]

# PLACED DESIGN
set block [open_block $placed_file]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 18}] "[llength $macros] macros"

# MACRO ORIENTATION
# Pins face a channel and the clock pin is at the south end of every macro.
set west_facing 0
set east_facing 0
foreach inst $macros {
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  set clock_y [[[$inst findITerm clk] getBBox] yMin]
  set south [expr {$clock_y - [$box yMin] < [$box getDY] / 10}]
  if {$orientation eq "MX"} {
    incr west_facing
  } elseif {$orientation eq "R180"} {
    incr east_facing
  }
  if {$orientation ni {MX R180} || !$south} {
    verdict 0 "macro [$inst getName] is $orientation with its clock pin [expr {$south ? {south} : {north}}]"
  }
}
verdict [expr {$west_facing == 9 && $east_facing == 9}] "$west_facing macros face west (MX), $east_facing face east (R180)"

# Back-to-back pairs: each west-facing macro in the band has an east-facing
# macro abutting its east edge.
set unpaired 0
foreach inst $macros {
  if {[string match *hole_pool* [$inst getName]] || [$inst getOrient] ne "MX"} {
    continue
  }
  set box [$inst getBBox]
  set paired 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R180" && [$other_box xMin] == [$box xMax] && [$other_box yMin] == [$box yMin]} {
      set paired 1
    }
  }
  if {!$paired} {
    incr unpaired
    puts "      [$inst getName] has no east-facing partner"
  }
}
verdict [expr {$unpaired == 0}] "macros in the band stand in back-to-back pairs"

# MACRO GROUPS
proc macro_box {block path} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $path]]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set table_x {}
set table_bottom {}
for {set bank 0} {$bank < 8} {incr bank} {
  set box [macro_box $block "connection_table.bank\[$bank\].sram.macro"]
  lappend table_x [lindex $box 0]
  lappend table_bottom [lindex $box 1]
}
set table_west [tcl::mathfunc::min {*}$table_x]
set table_east [tcl::mathfunc::max {*}$table_x]
set band_bottom [tcl::mathfunc::min {*}$table_bottom]
verdict [expr {[llength [lsort -unique $table_x]] == 4}] "connection table in four columns"
foreach {bank side} {0 west 1 west 2 east 3 east} {
  set low [macro_box $block "reasm.rb_bank\[$bank\].low.macro"]
  set high [macro_box $block "reasm.rb_bank\[$bank\].high.macro"]
  set column [expr {[lindex $low 0] == [lindex $high 0]}]
  set placed [expr {$side eq "west" ? [lindex $low 0] < $table_west : [lindex $low 0] > $table_east}]
  verdict [expr {$column && $placed}] "reassembly bank $bank in one column $side of the table"
}
set pool_0 [macro_box $block "reasm.hole_pool\[0\].sram.macro"]
set pool_1 [macro_box $block "reasm.hole_pool\[1\].sram.macro"]
verdict [expr {[lindex $pool_0 3] <= $band_bottom && [lindex $pool_1 3] <= $band_bottom && [lindex $pool_0 2] < [lindex $pool_1 0]}] \
  "hole pool below the band on both sides of the update point"

# CHANNELS
set edges [list [$core xMin]]
foreach inst $macros {
  if {![string match *hole_pool* [$inst getName]]} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
lappend edges [$core xMax]
set edges [lsort -integer -unique $edges]
set gaps {}
for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
  set gap [um $block [expr {[lindex $edges [expr {$i + 1}]] - [lindex $edges $i]}]]
  if {$gap > 0 && abs($gap - 16.72) > 0.01} {
    lappend gaps $gap
  }
}
verdict [expr {[llength $gaps] == 5 && [tcl::mathfunc::min {*}$gaps] >= $minimum_channel}] \
  "five macro channels of [join [lmap gap $gaps { format %.2f $gap }] {, }] um, at least $minimum_channel"

# MACRO KEEP-OUTS
# No row may come within the halo of a macro, so no cell is legalized there.
# Global placement itself still spreads some cells across the macros.
set halo [expr {int($macro_row_halo * [$block getDbUnitsPerMicron])}]
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr crowded
    }
  }
}
verdict [expr {$crowded == 0}] "no row within $macro_row_halo um of a macro ($crowded found)"

# DENSITY LIMITS
set limits {}
foreach blockage [$block getBlockages] {
  lappend limits [expr {round([$blockage getMaxDensity])}]
}
verdict [expr {[lsort -integer $limits] eq {50 50 60 60}}] "partial blockages at [join [lsort -integer $limits] {, }]%"

# PIN SIDES AND ORDER
# Buses run from south to north on the sides and from west to east on the
# north and south edges, in the order listed.
proc pin_edge {block term} {
  set die [$block getDieArea]
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    return [list none 0]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} { return [list west $y] }
  if {[$box xMax] == [$die xMax]} { return [list east $y] }
  if {[$box yMax] == [$die yMax]} { return [list north $x] }
  if {[$box yMin] == [$die yMin]} { return [list south $x] }
  return [list inside 0]
}

proc bus_bits {block name} {
  set found {}
  foreach term [$block getBTerms] {
    if {[$term getName] eq $name} {
      lappend found [list -1 $term]
    } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" [$term getName] -> index]} {
      lappend found [list $index $term]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set interfaces {
  ingress west {s_axis_tvalid s_axis_tready s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser}
  egress-response east {m_axis_tvalid m_axis_tready m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tuser rsp_valid rsp_ready rsp_data}
  admission-control north {adm_valid adm_ready adm_data ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hmastlock ahb_hwdata ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp hclk hresetn}
  reset-scan south {rst_n scan_en scan_in scan_out}
}
set checked {}
foreach {interface side buses} $interfaces {
  set wrong 0
  set disorder 0
  set last -1
  set count 0
  foreach bus $buses {
    set bits [bus_bits $block $bus]
    if {![llength $bits]} {
      verdict 0 "$interface: no port $bus"
    }
    foreach term $bits {
      lassign [pin_edge $block $term] edge position
      if {$edge ne $side} {
        incr wrong
        puts "      [$term getName] on the $edge edge"
      } elseif {$position <= $last} {
        incr disorder
        puts "      [$term getName] out of order"
      }
      set last $position
      lappend checked [$term getName]
      incr count
    }
  }
  verdict [expr {$wrong == 0}] "$interface: $count pins on the $side edge"
  verdict [expr {$disorder == 0}] "$interface: pins in order"
}
set clock [$block findBTerm clk]
lassign [pin_edge $block $clock] edge position
set corner_distance [expr {$edge eq "south" ? [um $block [expr {$position - [$die xMin]}]] : 1e9}]
verdict [expr {$corner_distance <= 5.0}] [format "clk on the south edge %.2f um from the southwest corner" $corner_distance]
lappend checked clk
set unchecked 0
foreach term [$block getBTerms] {
  if {[$term getName] ni $checked && [$term getSigType] ni {POWER GROUND}} {
    incr unchecked
    puts "      [$term getName] belongs to no interface"
  }
}
verdict [expr {$unchecked == 0}] "every port belongs to an interface"

# ROUTING LAYERS
set tech [[$block getDb] getTech]
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set bottom [$tech findRoutingLayer [$block getMinRoutingLayer]]
set top_name [expr {$top eq "NULL" ? "none" : [$top getName]}]
set bottom_name [expr {$bottom eq "NULL" ? "none" : [$bottom getName]}]
verdict [expr {$top_name eq "M7" && $bottom_name in {M1 M2}}] "signal routing on $bottom_name to $top_name"

# SCAN FLOPS AND CLOCK GATES
# After the tree the enable reaches the flops through its buffer tree, and
# each gate has clones named after it.
proc enable_source {net} {
  while {$net ne "NULL" && [$net getName] ne "scan_en"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set scan_flops 0
set plain_flops 0
set gate_names {}
set open_enables 0
set sources [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $sources $net]} {
      dict set sources $net [enable_source $net]
    }
    if {[dict get $sources $net] ne "scan_en"} {
      incr open_enables
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    incr plain_flops
  } elseif {[string match ICG* $master]} {
    lappend gate_names [regsub {_clone_\d+$} [$inst getName] ""]
  }
}
set clock_gates [llength [lsort -unique $gate_names]]
verdict [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops other sequential cells"
verdict [expr {$open_enables == 0}] "every scan flop has SE on scan_en ($open_enables not)"
set netlist [open $build_dir/1_synth.v]
set synthesized [regexp -all {\mICGx\d+_ASAP7_75t_\w+} [read $netlist]]
close $netlist
verdict [expr {$clock_gates == $synthesized && $clock_gates > 0}] "$clock_gates clock gates kept of $synthesized"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
