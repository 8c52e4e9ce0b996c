source flow/settings.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/2_3_pdn.odb
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# SDFH has the pins of DFFHQN plus SI and SE, and the same inversion to QN.
# odb refuses swapMaster between masters of different pin counts, so each
# flop is rebuilt under its own name. SE joins scan_en here, and SI is left
# for the chain stitching after placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CONSTRAINTS
# Any name in the SDC that matches nothing stops the flow.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set messages [sta::redirect_string_end]
puts $messages
if {[regexp {Warning|Error} $messages]} {
  error "$::env(FLOW_SDC) does not read cleanly"
}

# Until the chains are stitched, the open SI pins are the only endpoints
# allowed to stay unconstrained.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
if {[regexp {Warning} $messages]} {
  puts $messages
  error "the design has unclocked or undelayed parts"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
set open_scan_inputs 0
foreach line [split $messages "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning*" $pin]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
  if {[file tail $pin] eq "SI" && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_scan_inputs
    continue
  }
  error "unconstrained endpoint $pin"
}
puts "$open_scan_inputs open SI pins wait for the chain stitching"

# ROUTING LAYERS
# M1 carries the cell pins and rails, so signals start on M2. M8 and M9 are
# the chip's grid.
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK GATES
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
}

# GLOBAL PLACEMENT
# scan_en reaches every scan flop and clock gate (about 37,000 pins) and is
# held 0 in the functional mode, so it carries no timed path here. Its
# Steiner tree takes about 20 s to estimate, and the timing loop estimated
# it again after each change to a flop, which kept the loop's first design
# repair running for hours. The SE pins therefore leave the net for global
# placement and join it again before the report. Its buffer tree is built
# after the chains are stitched.
set scan_enable_pins {}
foreach term [$scan_enable getITerms] {
  lappend scan_enable_pins [list [[$term getInst] getName] [[$term getMTerm] getName]]
}
foreach term [$scan_enable getITerms] {
  $term disconnect
}
puts "[llength $scan_enable_pins] scan enable pins leave scan_en for global placement"
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -density $place_density -timing_driven -routability_driven
} else {
  global_placement -density $place_density -routability_driven
}
foreach pin $scan_enable_pins {
  lassign $pin name mterm
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name left the design during global placement"
  }
  [$inst findITerm $mterm] connect $scan_enable
}
if {[llength [$scan_enable getITerms]] != [llength $scan_enable_pins]} {
  error "scan_en has [llength [$scan_enable getITerms]] pins after placement, not [llength $scan_enable_pins]"
}

# REPORT
estimate_parasitics -placement
set report $build_dir/3_1_place_global.rpt
set channel [open $report w]
puts $channel "scan flops  $swapped"
puts $channel "clock gates $clock_gates"
close $channel
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -format end -group_path_count 5 >> $report
puts [exec cat $report]

write_db $build_dir/3_1_place_global.odb
