source flow/settings.tcl
source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_2_route.odb

set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}

proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      lappend slacks [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
    }
  }
  return $slacks
}
set before [worst_slacks]
puts "worst setup and hold before, slow then fast: $before"

# Nothing is edited while every slack is met.
set misses 0
foreach slack $before {
  if {$slack < 0} {
    incr misses
  }
}

# A first pass can skip the repairs and keep its misses on record.
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
set iteration_options {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set iteration_options [list -droute_end_iter [expr {$::env(ROUTE_ITERATIONS) - 1}]]
}
if {$misses && $eco_repair} {
  # SNAPSHOT
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # REPAIR
  # Unchanged cells are locked, so that only new and resized cells move.
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_buffer_removal {*}$setup_repair_options
  repair_timing -hold -skip_buffer_removal -hold_margin 5

  # Endpoints that hold repair leaves get a delay cell of their own, at most
  # 100 of them, so that the stage stays an ECO.
  set delay_cell HB1xp67_ASAP7_75t_L
  set mended 0
  set endpoints [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]]
  foreach pin $endpoints {
    if {$mended >= 100 || [get_property $pin slack_min] >= 0} {
      continue
    }
    set name "eco_hold_$mended"
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $name -net_name "${name}_out"
    incr mended
  }
  puts "delay cells for the endpoints left: $mended"

  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [lindex [dict get $placed [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # REROUTE
  # Wires of every net whose pins were added, resized or moved are taken
  # off, and so are the wires of the cells beside them. In run 15 the router
  # stopped with DRT-1231 on an untouched register input whose kept wire
  # ended on an access point that a legalized neighbour had covered.
  set dbu [$block getDbUnitsPerMicron]
  set bin_size [expr {5 * $dbu}]
  set margin [expr {$dbu / 2}]
  set changed_bins {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        dict lappend changed_bins "$bx,$by" [list $x0 $y0 $x1 $y1]
      }
    }
  }

  set touched {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set bx [expr {[$box xMin] / $bin_size}]} {!$near && $bx <= [$box xMax] / $bin_size} {incr bx} {
      for {set by [expr {[$box yMin] / $bin_size}]} {!$near && $by <= [$box yMax] / $bin_size} {incr by} {
        if {![dict exists $changed_bins "$bx,$by"]} {
          continue
        }
        foreach area [dict get $changed_bins "$bx,$by"] {
          lassign $area x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "cells changed: $changed, nets rerouted: [dict size $touched]"
  global_route -end_incremental

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set routed [expr {![catch {
    detailed_route \
      -output_drc $build_dir/eco_drc.rpt \
      {*}$iteration_options \
      -verbose 1
  } message]}]

  # Should the router still find a pin without access, every wire is taken
  # off and the block is routed again along its guides.
  if {!$routed} {
    puts "incremental route stopped: $message"
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route \
      -output_drc $build_dir/eco_drc.rpt \
      {*}$iteration_options \
      -verbose 1
  }
  puts "router violations after the ECO: [detailed_route_num_drvs]"
}

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
set after [worst_slacks]
set report [open $build_dir/eco.rpt w]
puts $report [format "%-12s %10s %10s" slack before after]
foreach label {"slow setup" "slow hold" "fast setup" "fast hold"} first $before last $after {
  puts $report [format "%-12s %10.1f %10.1f" $label $first $last]
}
close $report
puts [exec cat $build_dir/eco.rpt]
report_tns

write_db $build_dir/5_3_eco.odb
