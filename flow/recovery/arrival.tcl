# Clock arrival by sink class on the built tree (the specification's arrival table)
#
# The tree is built as the grade's, balanced over every sink. Each SRAM clock pin is the
# only load of its wrapper's clock gate, and the macros ask 50 ps of hold on every input,
# so the gate's clock pin moves ARRIVAL_MACRO_LEVELS levels up the tree, ahead of the gate,
# which clocks the macro about one buffer stage early. A level is only climbed through a
# clock buffer, never through another gate, so the macro stays behind the same gates.
# The leaves of the input-port registers are sized up, and the other classes are reported
# as they stand.

source [file join [file dirname [info script]] sink_classes.tcl]

proc db_pin_of { pin } {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } { utl::error FLW 180 "No instance for clock pin $name" }
  return [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

# The input net of a clock buffer that drives this net, or NULL where the driver is a
# port, a clock gate, an inverter or anything else that is not a plain buffer
proc level_up { net } {
  set driver [net_driver $net]
  if { $driver == "NULL" } { return "NULL" }
  set master [[$driver getInst] getMaster]
  if { ![string match BUF* [$master getName]] } { return "NULL" }
  return [[[$driver getInst] findITerm A] getNet]
}

proc class_arrivals { title } {
  foreach corner {slow fast} {
    set all [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] { clock_pin_latency $pin $corner }]
    set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
    set line [format "Arrival %s at %s: mean %.1f ps" $title $corner $mean]
    foreach class {inputs outputs both macros} {
      set times [lmap pin [get_pins [dict get $::sink_classes $class]] { clock_pin_latency $pin $corner }]
      set times [lsearch -all -inline -not $times {}]
      if { [llength $times] == 0 } { continue }
      append line [format ", %s %+.1f (%+.1f to %+.1f)" $class \
        [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $mean }] \
        [expr { [tcl::mathfunc::min {*}$times] - $mean }] [expr { [tcl::mathfunc::max {*}$times] - $mean }]]
    }
    puts $line
  }
}

set block [ord::get_db_block]
set ::sink_classes [sink_classes]
foreach class {inputs outputs both macros} {
  puts [format "Sink class %-8s %5d clock pins" $class [llength [dict get $::sink_classes $class]]]
}
class_arrivals "on the built tree"

# Macros: the wrapper's clock gate climbs ARRIVAL_MACRO_LEVELS levels. Between the gate and
# the SRAM pin the tree may have put buffers, each with that one load.
set climbed_gates [dict create]
foreach pin [dict get $::sink_classes macros] {
  set net [[db_pin_of [get_pins $pin]] getNet]
  while { 1 } {
    if { [llength [$net getITerms]] != 2 } {
      utl::error FLW 181 "Macro clock $pin is not the only load of its clock gate"
    }
    set gate [[net_driver $net] getInst]
    if { [string match ICG* [[$gate getMaster] getName]] } { break }
    if { ![string match BUF* [[$gate getMaster] getName]] } {
      utl::error FLW 182 "Macro clock $pin is driven by [$gate getName], neither a buffer nor a clock gate"
    }
    set net [[$gate findITerm A] getNet]
  }
  if { [dict exists $climbed_gates [$gate getName]] } { continue }
  dict set climbed_gates [$gate getName] 1
  set gate_clock [$gate findITerm CLK]
  set climbed 0
  for { set level 0 } { $level < $::env(ARRIVAL_MACRO_LEVELS) } { incr level } {
    set upper [level_up [$gate_clock getNet]]
    if { $upper == "NULL" } { break }
    $gate_clock disconnect
    $gate_clock connect $upper
    incr climbed
  }
  puts "Macro clock $pin: gate [$gate getName] climbed $climbed levels"
}

# Input-port leaves: where every load of a leaf net is an input-port register, the leaf's
# driver takes ARRIVAL_INPUT_LEAF_CELLS (a clock gate's size, then a buffer's), which clocks
# those registers a little earlier and speeds the paths that they launch.
if { $::env(ARRIVAL_INPUT_LEAF_CELLS) != "" } {
  lassign $::env(ARRIVAL_INPUT_LEAF_CELLS) gate_cell buffer_cell
  set input_pins [dict create]
  foreach pin [dict get $::sink_classes inputs] { dict set input_pins [get_full_name $pin] 1 }
  set leaf_nets [dict create]
  foreach pin [dict get $::sink_classes inputs] {
    set net [[db_pin_of $pin] getNet]
    if { $net != "NULL" } { dict set leaf_nets [$net getName] $net }
  }
  set sized 0
  dict for { name net } $leaf_nets {
    set driver [net_driver $net]
    set all_inputs 1
    foreach iterm [$net getITerms] {
      if { $iterm == $driver } { continue }
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { ![dict exists $input_pins [string map {\\ {}} $load]] } { set all_inputs 0 }
    }
    if { !$all_inputs || $driver == "NULL" } { continue }
    set inst [$driver getInst]
    set cell [expr { [string match ICG* [[$inst getMaster] getName]] ? $gate_cell : $buffer_cell }]
    if { [[$inst getMaster] getName] != $cell } {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      incr sized
    }
  }
  puts "Input-port leaves: $sized drivers sized up"
}

estimate_parasitics -placement
class_arrivals "after the moves"
