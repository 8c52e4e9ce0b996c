source flow/settings.tcl

set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/6_final.odb"}]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0

proc verdict_fail {message} {
  global mode corner
  puts "CLOCK TREE FAIL ($mode, $corner): $message"
  exit 1
}

# CORNER
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  typical { set libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] }
  default { verdict_fail "unknown corner" }
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $libs $macro_libs] {
  if {![file exists $lib]} {
    verdict_fail "no Liberty file $lib"
  }
  read_liberty $lib
}
if {![file exists $final_db]} {
  verdict_fail "no database $final_db"
}
read_db $final_db

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/checks/clock_$mode\_$corner.spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef

# MODE
set sdc constraints/$mode.sdc
if {![file exists $sdc]} {
  verdict_fail "no constraints $sdc"
}
set ::clock_tree_built 1
read_sdc $sdc

# CLOCK NETWORK
# Walks down from a port through buffers, inverters and clock gates, and
# collects the tree's pins and its sinks.
set block [ord::get_db_block]
proc walk {net} {
  global tree_pins sinks
  if {$net eq "NULL"} {
    return
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set pin [$term getMTerm]
    set name "[$inst getName]/[$pin getName]"
    lappend tree_pins $name
    if {[$term isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells */$master] 0]
    if {[string match ICG* $master] || ($cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]))} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend tree_pins "[$inst getName]/[[$other getMTerm] getName]"
          walk [$other getNet]
        }
      }
    } else {
      lappend sinks $name
    }
  }
}

set report [open $build_dir/checks/clock_$mode\_$corner.rpt w]
set failures {}
foreach clock {clk hclk} {
  set tree_pins {}
  set sinks {}
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict_fail "no clock port $clock"
  }
  walk [$port getNet]
  if {![llength $sinks]} {
    verdict_fail "$clock reaches no sink"
  }

  # ARRIVALS
  sta::find_timing
  set earliest ""
  set latest ""
  set macro_sinks 0
  foreach name $sinks {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      verdict_fail "no clock arrives at $name"
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time $name]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $name]
    }
    if {[string match */clk $name]} {
      incr macro_sinks
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $report [format "%-5s %6d sinks (%2d SRAM)  insertion %6.1f ps  skew %5.1f ps" $clock [llength $sinks] $macro_sinks $insertion $skew]
  puts $report [format "      earliest %6.1f ps at %s" {*}$earliest]
  puts $report [format "      latest   %6.1f ps at %s" {*}$latest]

  # The insertion and skew limits are the core clock's.
  if {$clock eq "clk"} {
    if {$insertion > $insertion_limit} {
      lappend failures [format "clk insertion %.1f ps over %.0f ps" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "clk skew %.1f ps over %.0f ps" $skew $skew_limit]
    }
  }

  # CLOCK SLEW
  # Measured only where the constraints limit the slew on clock paths.
  set channel [open $sdc]
  set limit ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+(-clock_path\s+)?} $line -> before value after] && ($before ne "" || $after ne "")} {
      set limit $value
    }
  }
  close $channel
  if {$limit ne ""} {
    set worst {0 none}
    foreach name [lsort -unique $tree_pins] {
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $name]
      }
      if {$slew > $limit} {
        lappend failures [format "slew %.1f ps at %s over %s ps" $slew $name $limit]
      }
    }
    puts $report [format "      worst clock slew %.1f ps at %s, limit %s ps" {*}$worst $limit]
  }
}
close $report
puts [exec cat $build_dir/checks/clock_$mode\_$corner.rpt]

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  verdict_fail "[llength $failures] limits missed"
}
puts "CLOCK TREE PASS ($mode, $corner)"
