# The H-tree's branches are not equal once its buffers are legalized into the
# channels between the macros, and in run 15 the core clock reached its sinks
# between 290 and 436 ps. Each leaf buffer of the core tree and each SRAM
# clock buffer is a group, and so is each clock gate or register that CTS
# hung directly on a buffer above the leaves. A group whose earliest sink
# comes more than skew_window before the latest sink of the block gets delay
# buffers at its clock input, as long as its own latest sink stays inside.
# Run 16 left such gates out, and the ingress writer's rotator registers
# behind them were the earliest sinks of the final layout (294.6 ps against
# 423.9 ps).
set skew_window 60.0

proc sink_arrival {inst_name pin_name} {
  set pin [get_pins -quiet "[string map {\\ ""} $inst_name]/$pin_name"]
  if {$pin eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Register and SRAM clock pins below one group's output, through gates.
proc group_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend sinks {*}[group_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend sinks [list [$inst getName] [[$term getMTerm] getName]]
    }
  }
  return $sinks
}

# Gates and registers on the nets of the core tree above the leaves.
proc upper_tree_sinks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {!([string match clock_trunk_* $name] || [regexp {^clkbuf_\d+_.*clock_trunk_} $name])} {
      continue
    }
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      set load [$term getInst]
      set master [$load getMaster]
      if {[$term isInputSignal] && ([string match ICG* [$master getName]] || [$master isSequential])} {
        lappend found $load
      }
    }
  }
  return $found
}

# Groups of the core tree as {instance clock-input sinks}. With per_gate,
# every core clock gate is a group of its own and a leaf that drives gates
# is none, since one leaf can hold gates whose registers are far apart in
# time.
proc clock_groups {{per_gate 0}} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_sram_* $name] || ([string match clkbuf_leaf_*clock_trunk_* $name] && !($per_gate && [drives_gate $inst]))} {
      lappend groups [list $inst A [group_sinks [[$inst findITerm Y] getNet]]]
    } elseif {$per_gate && [string match ICG* [[$inst getMaster] getName]] && [core_clocked $inst]} {
      lappend groups [list $inst CLK [group_sinks [[$inst findITerm GCLK] getNet]]]
    }
  }
  foreach inst [upper_tree_sinks] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend groups [list $inst CLK [list [list [$inst getName] CLK]]]
    } elseif {!$per_gate} {
      lappend groups [list $inst CLK [group_sinks [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $groups
}

proc drives_gate {inst} {
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A gate is on the core tree when its clock comes down from the trunk.
proc core_clocked {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *clock_trunk_* [[$driver getInst] getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Earliest and latest sink of each group as {instance clock-input earliest latest}.
proc group_spans {parasitics groups} {
  estimate_parasitics -$parasitics
  sta::find_timing
  set spans {}
  foreach group $groups {
    lassign $group inst input_pin sinks
    set times {}
    foreach sink $sinks {
      set time [sink_arrival {*}$sink]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times]} {
      lappend spans [list $inst $input_pin [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  return $spans
}

proc delay_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> number]} {
      set count [expr {max($count, $number + 1)}]
    }
  }
  return $count
}

proc insert_delay {inst input_pin count} {
  set block [ord::get_db_block]
  set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [$inst findITerm $input_pin]
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_delay_$::next_delay"
    incr ::next_delay
    set buffer [odb::dbInst_create $block $delay_buffer $name]
    $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set net [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $input connect $output
  }
}

# Delay buffers in a chain right in front of a group's clock input.
proc delay_chain {inst input_pin} {
  set chain {}
  set term [$inst findITerm $input_pin]
  while {1} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set term [[$driver getInst] findITerm A]
  }
}

# The delay buffer nearest the group goes first. Its loads join its input net.
proc remove_delay {inst input_pin count} {
  foreach buffer [lrange [delay_chain $inst $input_pin] 0 [expr {$count - 1}]] {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach term [$output_net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    odb::dbInst_destroy $buffer
    foreach term $loads {
      $term disconnect
      $term connect $input_net
    }
    odb::dbNet_destroy $output_net
  }
}

# BALANCE ON PLACEMENT
# Rounds of one delay buffer for each early group stop when no group is early.
proc balance_clock_tree {parasitics} {
  global skew_window
  set_propagated_clock [all_clocks]
  set groups [clock_groups]
  set ::next_delay [delay_count]
  for {set round 0} {$round < 8} {incr round} {
    set spans [group_spans $parasitics $groups]
    set block_latest [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 3 }]]
    set inserted 0
    foreach span $spans {
      lassign $span inst input_pin earliest latest
      # One buffer adds about 20 ps at the slow corner.
      if {$earliest >= $block_latest - $skew_window || $latest + 20.0 > $block_latest} {
        continue
      }
      insert_delay $inst $input_pin 1
      incr inserted
    }
    puts [format "balance round %d on %s parasitics: latest sink %.1f ps, %d delay buffers inserted" $round $parasitics $block_latest $inserted]
    if {$inserted == 0} {
      break
    }
  }
  detailed_placement
}

# ALIGNMENT AFTER ROUTING
# Delay buffers that the placement estimate put in front of a group can leave
# it the latest of the block once routed. In run 16 the fourteen latest leaves
# sat behind such buffers near the load centroid. Each group's latest sink
# is moved to within one buffer below the block's floor, the latest sink that
# remains once every removable buffer is out, by removing or adding delay
# buffers in one step, since each step costs a routing pass. The SRAM groups
# aim 20 ps early, so that hold at the SRAM inputs takes few buffers. A
# chained buffer took about 28 ps once routed on run 17's tree, where 20 ps
# had put the latest sink 37 ps past the floor.
set align_buffer_delay 27.0
set sram_lead 20.0

proc align_clock_tree {parasitics} {
  global align_buffer_delay sram_lead
  set_propagated_clock [all_clocks]
  set groups [clock_groups 1]
  set ::next_delay [delay_count]
  set spans [group_spans $parasitics $groups]
  set floor 0.0
  foreach span $spans {
    lassign $span inst input_pin earliest latest
    set removable [llength [delay_chain $inst $input_pin]]
    set floor [expr {max($floor, $latest - $align_buffer_delay * $removable)}]
  }
  set removed 0
  set inserted 0
  foreach span $spans {
    lassign $span inst input_pin earliest latest
    set target [expr {[string match clock_sram_* [$inst getName]] ? $floor - $sram_lead : $floor}]
    set shift [expr {int(floor(($target - $latest) / $align_buffer_delay))}]
    if {$shift < 0} {
      remove_delay $inst $input_pin [expr {-$shift}]
      incr removed [expr {-$shift}]
    } elseif {$shift > 0} {
      insert_delay $inst $input_pin $shift
      incr inserted $shift
    }
  }
  puts [format "alignment on %s parasitics: %d groups, floor %.1f ps, %d delay buffers removed, %d inserted" $parasitics [llength $spans] $floor $removed $inserted]
  detailed_placement
}
