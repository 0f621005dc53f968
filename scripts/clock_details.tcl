# Further clock tree figures for the clock report document, sourced by clock_report.tcl
#
# Each record is one line of tab-separated fields, and the file ends with a line 'end',
# so the reader can tell a cut-off file from a whole one.

set details_file [setting CLOCK_DETAILS]
set hold_pattern [setting CLOCK_HOLD_PATTERN {^hold[0-9]+$}]
set unit_gate_pattern [setting CLOCK_UNIT_GATE_PATTERN {^u_[a-z]+_gate\.u_icg$}]
set records {}

proc record { args } {
  lappend ::records [join $args "\t"]
}

proc picoseconds { value } {
  format %.2f [expr { $value * $::to_ps }]
}

proc db_inst { inst } {
  sta::sta_to_db_inst $inst
}

proc is_macro { inst } {
  [[db_inst $inst] getMaster] isBlock
}

proc is_clock_gate { inst } {
  string match ICG* [get_property $inst ref_name]
}

proc area_um2 { inst } {
  set master [[db_inst $inst] getMaster]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }
}

proc location_um { inst } {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set box [[db_inst $inst] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

proc is_port { object } {
  expr { [sta::get_object_type $object] == "port" }
}

proc net_of { object } {
  if { [is_port $object] } {
    set net [[[ord::get_db_block] findBTerm [get_full_name $object]] getNet]
    return [get_nets -quiet [string map {\\ {}} [$net getName]]]
  }
  get_nets -quiet -of_objects $object
}

proc load_pins { pin } {
  set net [net_of $pin]
  if { [llength $net] == 0 } { return {} }
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc driver_of { pin } {
  set net [net_of $pin]
  if { [llength $net] == 0 } { return "" }
  set port [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] > 0 } { return [lindex $drivers 0] }
  foreach candidate $port {
    if { [get_property $candidate direction] == "input" } { return $candidate }
  }
  return ""
}

proc midway_arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6 } {
    return ""
  }
  expr { ($early + $late) / 2.0 }
}

# Flop clock pins and macro clock pins, kept apart
set flop_pins {}
foreach pin $sinks {
  set inst [get_cells -of_objects $pin]
  if { [is_macro $inst] || [is_clock_gate $inst] } { continue }
  dict set flop_pins [get_full_name $pin] 1
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if { [is_macro $inst] || [is_clock_gate $inst] } { continue }
  dict set register_pins [get_full_name $pin] 1
}
set macro_pin_names {}
foreach pin $macro_pins { dict set macro_pin_names [get_full_name $pin] 1 }

record corner $corner
record parasitics $parasitics
record sinks [llength $sinks] [dict size $flop_pins] [llength $macro_pins]
record insertion [format %.2f $insertion] [lindex $latest 1]
record earliest [picoseconds [lindex $earliest 0]] [lindex $earliest 1]
record skew [format %.2f $skew]

# Macro clock pins beside the registers of their own wrapper
set wrapper_flops {}
foreach name [dict keys $flop_pins] {
  set cell_name [string range $name 0 [string last / $name]-1]
  set wrapper [string range $cell_name 0 [string last . $cell_name]-1]
  dict lappend wrapper_flops $wrapper $name
}
foreach row [lsort -index 0 $macro_rows] {
  lassign $row name pin cell object
  set arrival [arrival $object]
  set wrapper [string range $name 0 [string last . $name]-1]
  set times {}
  if { [dict exists $wrapper_flops $wrapper] } {
    foreach flop [dict get $wrapper_flops $wrapper] {
      set time [arrival [get_pins $flop]]
      if { $time != "" } { lappend times $time }
    }
  }
  if { $arrival == "" || [llength $times] == 0 } {
    record macro $name $pin $cell [expr { $arrival == "" ? "none" : [picoseconds $arrival] }] [llength $times] none none none
    continue
  }
  record macro $name $pin $cell [picoseconds $arrival] [llength $times] \
    [picoseconds [tcl::mathfunc::min {*}$times]] \
    [picoseconds [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]] \
    [picoseconds [tcl::mathfunc::max {*}$times]]
}

# Everything that one clock net reaches, down to flops, macros and further gates
proc clock_fanout { pin stop_gates } {
  set flops 0
  set macros 0
  set gates 0
  set queue [list $pin]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach load [load_pins $current] {
      set name [get_full_name $load]
      set inst [get_cells -of_objects $load]
      if { [dict exists $::flop_pins $name] } {
        incr flops
      } elseif { [dict exists $::macro_pin_names $name] } {
        incr macros
      } elseif { [is_clock_gate $inst] } {
        if { [regexp $stop_gates [get_full_name $inst]] } { continue }
        if { [get_property $load lib_pin_name] != "CLK" } { continue }
        incr gates
        lappend queue {*}[get_pins -of_objects $inst -filter "direction == output"]
      } elseif { ![is_macro $inst] } {
        lappend queue {*}[get_pins -of_objects $inst -filter "direction == output"]
      }
    }
  }
  list $flops $macros $gates
}

# Unit clock gates: place, depth below the clk pin and what each one clocks
set clock_port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
set port_box [[[ord::get_db_block] findBTerm [get_full_name $clock_port]] getBBox]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
record clock_pin [format %.2f [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]] \
  [format %.2f [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]]
set unit_gates {}
foreach inst [get_cells -quiet *] {
  if { [is_clock_gate $inst] && [regexp $unit_gate_pattern [get_full_name $inst]] } {
    lappend unit_gates $inst
  }
}
foreach inst [lsort -command { apply { { a b } { string compare [get_full_name $a] [get_full_name $b] } } } $unit_gates] {
  set clock_input [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  set depth 0
  set driver [driver_of $clock_input]
  while { $driver != "" && ![is_port $driver] && $depth < 100 } {
    incr depth
    set driver_inst [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $driver_inst -filter "direction == input"]
    set driver [expr { [llength $inputs] == 1 ? [driver_of [lindex $inputs 0]] : "" }]
  }
  if { $driver == "" } { set depth "unknown" }
  lassign [location_um $inst] x y
  lassign [clock_fanout [get_pins -of_objects $inst -filter "direction == output"] $unit_gate_pattern] flops macros gates
  set time [arrival $clock_input]
  record gate [get_full_name $inst] [get_property $inst ref_name] [format %.2f $x] [format %.2f $y] $depth \
    [expr { $time == "" ? "none" : [picoseconds $time] }] $flops $macros $gates
}
lassign [clock_fanout $clock_port $unit_gate_pattern] flops macros gates
record root $flops $macros $gates

# Port registers about the mean arrival of their clock
# The mean is the one that the port budgets count from, taken from the SDC's helper.
# Registers are found through the logic between the port and the first or last flop.
proc register_of { inst } {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [dict exists $::register_pins [get_full_name $pin]] } { return [get_full_name $pin] }
  }
  return ""
}

proc port_registers { port } {
  set found {}
  set seen {}
  set forward [expr { [get_property $port direction] == "input" }]
  set queue [list $port]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    if { $forward } {
      set next [lmap pin [load_pins $current] { get_cells -of_objects $pin }]
    } else {
      set driver [driver_of $current]
      set next [expr { $driver == "" || [is_port $driver] ? {} : [list [get_cells -of_objects $driver]] }]
    }
    foreach inst $next {
      set name [get_full_name $inst]
      if { [dict exists $seen $name] } { continue }
      dict set seen $name 1
      set register [register_of $inst]
      if { $register != "" } {
        dict set found $register 1
      } elseif { ![is_macro $inst] && ![is_clock_gate $inst] } {
        lappend queue {*}[get_pins -of_objects $inst -filter [expr { $forward ? "direction == output" : "direction == input" }]]
      }
    }
  }
  dict keys $found
}

if { [info commands mean_clock_arrival] == "" } {
  fail "the SDC did not define mean_clock_arrival, so the port budgets' reference is unknown"
}
set port_groups {
  host clk {^host_}
  dfi clk {^dfi_}
  ring ring_clk {^ring_(in|out)_}
}
foreach { group group_clock pattern } $port_groups {
  set mean [mean_clock_arrival $group_clock]
  set registers {}
  foreach port [get_ports *] {
    if { [regexp $pattern [get_full_name $port]] } {
      foreach register [port_registers $port] { dict set registers $register 1 }
    }
  }
  set offsets {}
  foreach name [dict keys $registers] {
    set time [midway_arrival [get_pins $name]]
    if { $time != "" } { lappend offsets [expr { $time - $mean }] }
  }
  if { [llength $offsets] == 0 } {
    record ports $group $group_clock 0 [format %.2f $mean] none none
    continue
  }
  record ports $group $group_clock [llength $offsets] [format %.2f $mean] \
    [picoseconds [tcl::mathfunc::min {*}$offsets]] [picoseconds [tcl::mathfunc::max {*}$offsets]]
}

# Hold buffers by what their chain feeds
# Chains are followed through buffers and inverters, because each flop drives its loads
# through the inverter that its kept polarity costs, and ports have buffers of their own.
proc passes_through { inst } {
  expr { [regexp $::hold_pattern [get_full_name $inst]] || [regexp {^(BUF|INV|HB)} [get_property $inst ref_name]] }
}

# The search stops after 200 pins, which keeps a reset or enable buffer tree from
# being walked once for every hold buffer that feeds it.
proc hold_sinks { pin } {
  set found {}
  set queue [list $pin]
  while { [llength $queue] > 0 && [llength $found] < 200 } {
    set queue [lassign $queue current]
    lappend found {*}[get_ports -quiet -of_objects [net_of $current] -filter "direction == output"]
    foreach load [load_pins $current] {
      set inst [get_cells -of_objects $load]
      if { [passes_through $inst] } {
        lappend queue {*}[get_pins -of_objects $inst -filter "direction == output"]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

proc hold_source { inst } {
  for { set step 0 } { $step < 50 } { incr step } {
    set driver [driver_of [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
    if { $driver == "" || [is_port $driver] } { return $driver }
    set inst [get_cells -of_objects $driver]
    if { ![passes_through $inst] } { return $driver }
  }
  return ""
}

set hold_classes [dict create macro {0 0.0} port {0 0.0} scan {0 0.0} other {0 0.0}]
set hold_members [dict create macro {} port {} scan {} other {}]
foreach inst [get_cells -quiet *] {
  if { ![regexp $hold_pattern [get_full_name $inst]] } { continue }
  set loads [hold_sinks [get_pins -of_objects $inst -filter "direction == output"]]
  set pins [lmap load $loads { expr { [is_port $load] ? [continue] : $load } }]
  set source [hold_source $inst]
  set class other
  if { 1 in [lmap pin $pins { is_macro [get_cells -of_objects $pin] }] } {
    set class macro
  } elseif { [llength $pins] < [llength $loads] || ($source != "" && [is_port $source]) } {
    set class port
  } elseif { "SI" in [lmap pin $pins { get_property $pin lib_pin_name }] } {
    set class scan
  }
  lassign [dict get $hold_classes $class] count area
  dict set hold_classes $class [list [incr count] [expr { $area + [area_um2 $inst] }]]
  dict lappend hold_members $class [get_full_name $inst]
}
dict for { class figures } $hold_classes {
  record hold $class [lindex $figures 0] [format %.2f [lindex $figures 1]]
}

# Hold-buffer names by class
set hold_lists [setting CLOCK_HOLD_LISTS none]
if { $hold_lists != "none" } {
  file mkdir $hold_lists
  dict for { class members } $hold_members {
    set handle [open [file join $hold_lists $class.txt] w]
    puts -nonewline $handle [join [lmap name $members { string cat $name "\n" }] ""]
    close $handle
  }
  puts "wrote the hold-buffer classes in $hold_lists"
}

foreach miss $misses { record miss $miss }
record end

set handle [open $details_file w]
puts $handle [join $records "\n"]
close $handle
puts "wrote $details_file"
