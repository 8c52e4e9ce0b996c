source flow/settings.tcl
source flow/load.tcl
load_stage 3_2_place_repair.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Follows a clock net up through clock gates and buffers to its port.
proc clock_port {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [$term getName]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        return [clock_port [$input getNet]]
      }
    }
  }
  error "clock net [$net getName] reaches no port"
}

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# SCAN ENABLE
# The clock gates take scan_en in the RTL, so the net on their SE pins is the
# enable that the flops join, behind any port buffer.
set enable_net ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [pin_net $inst SE]
    if {$enable_net eq ""} {
      set enable_net $net
    } elseif {$net ne $enable_net} {
      error "clock gate [$inst getName] has its test enable on [$net getName], not on [$enable_net getName]"
    }
  }
}
if {$enable_net eq ""} {
  set enable_net [port_net scan_en]
}

# FLOPS BY DOMAIN
# A synchronizer's first stage and the reset synchronizer stages may not end
# a chain, because a scan output would then load them beside the next stage.
set domains {clk {} hclk {}}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    error "register [$inst getName] ($master) has no scan twin"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set port [clock_port [pin_net $inst CLK]]
  if {![dict exists $domains $port]} {
    error "flop [$inst getName] is clocked from $port"
  }
  dict lappend domains $port $inst
  set name [$inst getName]
  if {[regexp {\.(first_reg|stage\\?\[\d+\\?\]_reg)$} $name]} {
    lappend synchronizers $inst
  }
}
puts "synchronizer stages kept off chain ends: [llength $synchronizers]"

# CHAIN ORDER
# Flops are taken in bands of four rows, west to east and back, so that each
# chain is a compact piece of one serpentine path.
set band_height [expr {4 * 0.27}]
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set position [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $position $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc split_chains {insts count} {
  set total [llength $insts]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    lappend chains [lrange $insts $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $chains
}

set chains [split_chains [serpentine [dict get $domains clk] $band_height] 16]
lappend chains [serpentine [dict get $domains hclk] $band_height]
set chain_clocks [concat [lrepeat 16 clk] hclk]

# Swaps a synchronizer stage at the end of a chain with the nearest earlier flop
# that is not one.
set ordered {}
foreach chain $chains {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {[lindex $chain $last] ni $synchronizers} {
      break
    }
  }
  if {$last < 0} {
    error "a chain holds only synchronizer stages"
  }
  set end [expr {[llength $chain] - 1}]
  if {$last != $end} {
    set flop [lindex $chain $last]
    set chain [lreplace $chain $last $last [lindex $chain $end]]
    set chain [lreplace $chain $end $end $flop]
  }
  lappend ordered $chain
}

# PORT BUFFERS
# Every scan port gets its own buffer beside its pin.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
proc place_beside_pin {inst port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# STITCH
set index 0
foreach chain $ordered {
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"

  set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  place_beside_pin $in_buffer $in_port
  [$in_buffer findITerm A] connect [port_net $in_port]
  set previous [odb::dbNet_create $block "scan_in_$index"]
  [$in_buffer findITerm Y] connect $previous

  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable_net
    set previous [pin_net $flop QN]
  }

  # The RTL ties the scan outputs low until the chains exist.
  set out_term [$block findBTerm $out_port]
  set tie_net [$out_term getNet]
  $out_term disconnect
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out_term connect $out_net
  set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  place_beside_pin $out_buffer $out_port
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr index
}

# CHECK
# Every scan flop and every clock gate must see the one enable.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[pin_net $inst SE] ne $enable_net} {
      error "[$inst getName] has its SE pin off the scan enable"
    }
  }
}

# CHAIN DESCRIPTION
set description [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $ordered clock $chain_clocks {
  puts $description "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach flop $chain {
    puts $description [string map {\\ ""} [$flop getName]]
  }
  incr index
}
close $description

set report [open $build_dir/scan.rpt w]
puts $report [format "%-6s %-5s %7s" chain clock flops]
set index 0
foreach chain $ordered clock $chain_clocks {
  puts $report [format "%-6d %-5s %7d" $index $clock [llength $chain]]
  incr index
}
close $report
puts [exec cat $build_dir/scan.rpt]

# REPAIR AND LEGALIZE
# The enable now reaches every flop, and the chain nets are new.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $build_dir/4_1_scan.odb
