# Worst setup or hold paths of one mode at one corner, with what limits each

proc fail { message } {
  puts "WORST PATHS FAIL: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc read_input { command file } {
  if { ![file readable $file] } { fail "cannot read $file: no such file" }
  if { [catch { $command $file } message] } { fail "cannot read $file: $message" }
}

set role [setting PATHS_ROLE]
if { $role ni { setup hold } } { fail "PATHS_ROLE must be setup or hold, not $role" }
set side [expr { $role == "setup" ? "max" : "min" }]
set name [setting PATHS_NAME]
set count [setting PATHS_COUNT]
set out [setting PATHS_OUT]
set_thread_count [setting PATHS_THREADS]

# Input port groups of the hold table
# Each group is a name, the mode whose session judges it and its port patterns.
if { $role == "hold" } {
  set mode [setting PATHS_MODE]
  set port_groups [setting PATHS_PORT_GROUPS]
  if { [catch { llength $port_groups } group_words] || $group_words % 3 != 0 } {
    fail "PATHS_PORT_GROUPS must list a name, a mode and a list of port patterns for each group"
  }
  set port_limit [setting PATHS_PORT_HOLD_LIMIT_PS]
  if { ![string is double -strict $port_limit] } { fail "PATHS_PORT_HOLD_LIMIT_PS is not a number: $port_limit" }
  set non_data_inputs [setting PATHS_NON_DATA_INPUTS]
}

# Endpoints of the reference session, which this one must time as well
set reference {}
if { [info exists ::env(PATHS_REFERENCE)] && $::env(PATHS_REFERENCE) != "" } {
  set reference_file $::env(PATHS_REFERENCE)
  if { ![file readable $reference_file] } { fail "cannot read the reference endpoints $reference_file" }
  set handle [open $reference_file]
  set reference [split [string trim [read $handle]] "\n"]
  close $handle
  if { [llength $reference] == 0 } { fail "no endpoints listed in $reference_file" }
}

# Design and parasitics
# Standard-cell Liberty goes first, because the first file read sets the time unit.
foreach lef [setting PATHS_LEFS] { read_input read_lef $lef }
foreach liberty [setting PATHS_LIBS] { read_input read_liberty $liberty }
set def [setting PATHS_DEF]
read_input read_def $def
set spef [setting PATHS_SPEF]
read_input read_spef $spef

# Clock gates held open by case analysis
# The timer turns off an ICG's unconditional CLK to GCLK arc once its enable is held at 1, and the
# conditional arc left on passes only the falling edge, so no register behind the gate is clocked.
# We move such a case value from its port to every load of the port's buffer tree except the gates,
# so each scan flop still takes its scan input, macro writes stay off and the gates clock as in func.
set enable_names [dict create]
foreach lib_cell [get_lib_cells */*] {
  foreach arc_set [$lib_cell timing_arc_sets] {
    if { [$arc_set role] == "combinational" && [get_property [$arc_set from] is_clock] } {
      foreach lib_pin [get_lib_pins */[get_name $lib_cell]/*] {
        if { [get_property $lib_pin direction] == "input" && ![get_property $lib_pin is_clock] } {
          dict lappend enable_names [get_name $lib_cell] [get_name $lib_pin]
        }
      }
      break
    }
  }
}

set enable_pins {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if { ![dict exists $enable_names $cell] } { continue }
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin lib_pin_name] in [dict get $enable_names $cell] } { lappend enable_pins $pin }
  }
}

proc held_open { pins } {
  set held [dict create]
  foreach pin $pins {
    if { [sta::pin_sim_logic_value $pin] == "1" } { dict set held $pin 1 }
  }
  return $held
}

proc buffer_tree_loads { port } {
  set loads {}
  set nets [get_nets -quiet [get_full_name $port]]
  if { [llength $nets] != 1 || [get_ports -of_objects $nets] != $port } {
    fail "cannot find the net of port [get_full_name $port]"
  }
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set instance [$pin instance]
      set lib_cell [get_lib_cells -of_objects $instance]
      if { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] } {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $instance -filter "direction==output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc open_held_gates { args } {
  global enable_pins case_moves moving
  if { $moving } { return }
  set held [held_open $enable_pins]
  if { [dict size $held] == 0 } { return }
  set moving 1
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if { $value ni { 0 1 } } { continue }
    set gates 0
    set values [dict create]
    foreach pin [buffer_tree_loads $port] {
      if { [dict exists $held $pin] } {
        incr gates
      } else {
        dict lappend values [sta::pin_sim_logic_value $pin] $pin
      }
    }
    if { $gates == 0 } { continue }
    unset_case_analysis $port
    dict for {load_value pins} $values {
      if { $load_value ni { 0 1 } } { fail "[get_full_name [lindex $pins 0]] is not held by [get_full_name $port]" }
      set_case_analysis $load_value $pins
    }
    lappend case_moves "Case value $value of [get_full_name $port] moved off $gates clock gate pins\
      onto [llength [concat {*}[dict values $values]]] other loads of its tree"
    puts [lindex $case_moves end]
  }
  set moving 0
}

# The port budgets of the SDC count from the mean arrival of the built tree.
# The gates are opened as soon as the SDC holds them, so that this mean covers every register.
set ::clock_tree_built 1
set sdc [setting PATHS_SDC]
set case_moves {}
set moving 0
trace add execution set_case_analysis leave open_held_gates
read_input read_sdc $sdc
trace remove execution set_case_analysis leave open_held_gates
set held [dict keys [held_open $enable_pins]]
if { [llength $held] > 0 } {
  fail "[llength $held] clock gate enables are still held at 1, for example [get_full_name [lindex $held 0]]"
}
set_propagated_clock [all_clocks]

# Loads set by the SDC are timed right only once the parasitics are read again.
read_input read_spef $spef

# Outputs left open (adder carries, unused macro read bits) have no wire to extract, so
# only drivers of nets with a load must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "cannot read the parasitic annotation report"
}
set open_outputs 0
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set driver [string trim $line]
  if { $driver == "" || [regexp {^Found \d+ (partially )?unannotated drivers} $driver] } { continue }
  if { [string first "/" $driver] < 0 } {
    set object [get_ports -quiet $driver]
    set net [get_nets -quiet $driver]
  } else {
    set object [get_pins -quiet $driver]
    set net [get_nets -quiet -of_objects $object]
  }
  if { [llength $object] != 1 } { fail "cannot find unannotated driver $driver" }
  set loads 0
  if { [llength $net] == 1 } {
    set loads [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 }]
  }
  if { $loads > 0 } { lappend missing $driver } else { incr open_outputs }
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] drivers with loads have no parasitics in $spef, for example [lindex $missing 0]"
}

# Derates as the SDC left them
set written $out/$name.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set derates [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*set_timing_derate}]
close $handle
file delete $written

# Full report
set report_options [list -path_delay $side -group_path_count $count \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set report $out/$name.rpt
report_checks {*}$report_options -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
if { ![file exists $report] || [file size $report] == 0 } { fail "no report written to $report" }

# One line a path
set path_ends [find_timing_paths {*}$report_options -sort_by_slack]
if { [llength $path_ends] == 0 } { fail "no $role path found" }

proc picoseconds { seconds } {
  return [expr { $seconds / [sta::unit_scale time] }]
}

# Liberty does not mark the SRAMs as macros, so the LEF class decides.
proc macro_instance { pin } {
  if { [get_property $pin is_port] } { return 0 }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Every path end is read before any pin's arrival is asked for, because that query
# updates the timing and leaves the path ends dangling (the session then crashes).
set paths {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set end_pin [get_property $path_end endpoint]
  if { ![string is double -strict $slack] } { fail "path with no slack to [get_full_name $end_pin]" }
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  if { [$path_end is_path_delay] } {
    set check bound
  } elseif { [$path_end is_output_delay] } {
    set check output
  } elseif { [$path_end is_gated_clock] } {
    set check gating
  } else {
    set check cell
  }
  set capture ""
  if { $check in { cell gating } } {
    set launch_clock [get_property $path_end startpoint_clock]
    set capture [list [picoseconds [lindex [$launch_clock waveform] 0]] [picoseconds [$path_end target_clk_delay]]]
  }
  lappend paths [list $slack $end_pin $points $capture $check]
}

set lines {}
foreach path $paths {
  lassign $path slack end_pin points capture check
  set start_pin [lindex $points 0 0]

  # Cell and wire delays along the data path
  set launch_delay ""
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if { $previous != "" } {
      lassign $previous previous_pin previous_arrival
      set step [expr { $arrival - $previous_arrival }]
      if { [get_property $previous_pin is_port] && [get_property $previous_pin direction] == "input" } {
        # The SDC's driving cell is timed on the port's net, so the first step of a path
        # from an input holds both and counts as its launch.
        set launch_delay $step
        set cell_delay [expr { $cell_delay + $step }]
      } elseif { ![get_property $pin is_port] && ![get_property $previous_pin is_port]
                 && [$pin instance] == [$previous_pin instance] } {
        incr cells
        set cell_delay [expr { $cell_delay + $step }]
      } else {
        set wire_delay [expr { $wire_delay + $step }]
      }
    }
    set previous $point
  }

  # Launch arc from the start instance's clock pin
  set launch_cell port
  set skew ""
  if { ![get_property $start_pin is_port] } {
    set instance [$start_pin instance]
    set launch_cell [get_property $instance ref_name]
    foreach clock_pin [get_pins -of_objects $instance -filter "direction==input"] {
      if { ![sta::is_clock $clock_pin] } { continue }
      set launch_arrival [get_property $clock_pin arrival_${side}_rise]
      if { ![string is double -strict $launch_arrival] || abs($launch_arrival) > 1e6 } { continue }
      set launch_delay [expr { [lindex $points 0 1] - $launch_arrival }]
      set cell_delay [expr { $cell_delay + $launch_delay }]

      # Skew is the capture latency less the launch latency, without the CRPR credit.
      if { $capture != "" } {
        lassign $capture launch_edge capture_latency
        set skew [expr { $capture_latency - ($launch_arrival - $launch_edge) }]
      }
      break
    }
  }

  set macro {}
  if { [macro_instance $start_pin] } { lappend macro launch }
  if { [macro_instance $end_pin] } { lappend macro capture }
  if { $macro == {} } { set macro no }

  lappend lines [format "%8.1f %5d %7.1f %7.1f %7s %7s %-6s %-14s %-22s %s -> %s" \
    $slack $cells $cell_delay $wire_delay \
    [expr { $skew == "" ? "-" : [format %.1f $skew] }] \
    [expr { $launch_delay == "" ? "-" : [format %.1f $launch_delay] }] \
    $check [join $macro +] $launch_cell [get_full_name $start_pin] [get_full_name $end_pin]]
}
set worst [lindex $paths 0 0]

# Endpoints that the mode times at all
set endpoints [sta::endpoints]
set timed_names {}
set timed_slacks {}
foreach pin $endpoints {
  set slack [get_property $pin slack_$side]
  if { [string is double -strict $slack] && abs($slack) < 1e20 } {
    lappend timed_names [get_full_name $pin]
    lappend timed_slacks $slack
  }
}

# Endpoint slack histogram
set bin_edges [expr { $role == "setup" ? {0 10 20 50 100 200} : {0 5 10 20 50 100} }]
set bin_counts [lrepeat [expr { [llength $bin_edges] + 1 }] 0]
foreach slack $timed_slacks {
  set bin 0
  while { $bin < [llength $bin_edges] && $slack >= [lindex $bin_edges $bin] } { incr bin }
  lset bin_counts $bin [expr { [lindex $bin_counts $bin] + 1 }]
}
set timed [llength $timed_names]
set handle [open $out/$name.endpoints w]
puts $handle [join [lsort $timed_names] "\n"]
close $handle
set registers [llength [all_registers -cells]]
set ports [expr { [llength [all_inputs]] + [llength [all_outputs]] }]

# Endpoints that the reference times and this session does not
# Only a pin that this mode's case analysis holds constant may drop out.
if { $reference != {} } {
  set timed_set [dict create]
  foreach timed_name $timed_names { dict set timed_set $timed_name 1 }
  set constant 0
  set missing {}
  foreach reference_name $reference {
    if { [dict exists $timed_set $reference_name] } { continue }
    set pin [get_pins -quiet $reference_name]
    if { [llength $pin] != 1 } {
      set port [get_ports -quiet $reference_name]
      set pin [expr { [llength $port] == 1 ? [sta::get_port_pin $port] : "" }]
    }
    if { [llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in { 0 1 } } {
      incr constant
    } else {
      lappend missing $reference_name
    }
  }
  set reference_line "Reference: [llength $reference] endpoints timed in [file rootname [file tail $reference_file]],\
    $constant of them held constant here, [llength $missing] missing"
}

# Worst slack at the macros' pins, which the listed paths may not reach
set macro_worst [dict create input {} output {}]
foreach instance [get_cells *] {
  if { ![[[sta::sta_to_db_inst $instance] getMaster] isBlock] } { continue }
  foreach pin [get_pins -of_objects $instance] {
    if { [sta::is_clock $pin] } { continue }
    set slack [get_property $pin slack_$side]
    if { ![string is double -strict $slack] || abs($slack) > 1e20 } { continue }
    set direction [expr { [get_property $pin direction] == "input" ? "input" : "output" }]
    set current [dict get $macro_worst $direction]
    if { $current == {} || $slack < [lindex $current 0] } {
      dict set macro_worst $direction [list $slack [get_full_name $pin]]
    }
  }
}

# Worst hold slack from each input port group
# A group fails when a pattern matches no input, when one of its ports has no hold path, or
# when its worst path cannot be found, so a missing figure never passes.
if { $role == "hold" } {
  set group_of [dict create]
  foreach port [get_ports -quiet $non_data_inputs] { dict set group_of [get_full_name $port] "" }
  set port_problems {}
  set group_ports [dict create]
  foreach {group group_mode patterns} $port_groups {
    set unmatched {}
    set members {}
    foreach pattern $patterns {
      # The timer throws on a bus pattern such as name[*] when no such bus exists, so an
      # error counts as no match.
      if { [catch { get_ports -quiet $pattern } found] } { set found {} }
      set matched {}
      foreach port $found {
        if { [get_property $port direction] == "input" } { lappend matched $port }
      }
      if { [llength $matched] == 0 } { lappend unmatched $pattern }
      foreach port $matched {
        set port_name [get_full_name $port]
        if { [dict exists $group_of $port_name] } {
          set other [dict get $group_of $port_name]
          lappend port_problems "$port_name is in $group and in [expr { $other == "" ? "the non-data inputs" : $other }]"
          continue
        }
        dict set group_of $port_name $group
        lappend members $port
      }
    }
    if { $group_mode == $mode } { dict set group_ports $group [list $members $unmatched] }
  }

  set ungrouped {}
  foreach port [all_inputs] {
    if { ![dict exists $group_of [get_full_name $port]] } { lappend ungrouped [get_full_name $port] }
  }
  if { [llength $ungrouped] > 0 } {
    lappend port_problems "inputs in no group: [llength $ungrouped], for example [lindex $ungrouped 0]"
  }
  if { [dict size $group_ports] == 0 } { lappend port_problems "no port group is judged in $mode" }

  set port_rows {}
  set failed_groups {}
  dict for {group members_and_patterns} $group_ports {
    lassign $members_and_patterns members unmatched
    set untimed {}
    set port_worst {}
    foreach port $members {
      set port_slack [get_property $port slack_min]
      if { ![string is double -strict $port_slack] || abs($port_slack) > 1e20 } {
        lappend untimed [get_full_name $port]
        continue
      }
      if { $port_worst == {} || $port_slack < [lindex $port_worst 0] } { set port_worst [list $port_slack $port] }
    }

    # The worst port's own path gives the figure, its endpoint and its capture clock.
    set group_slack ""
    set group_start ""
    set group_end ""
    set group_clock ""
    if { $port_worst != {} } {
      set group_start [get_full_name [lindex $port_worst 1]]
      set path_end [lindex [find_timing_paths -from [lindex $port_worst 1] -path_delay min -sort_by_slack] 0]
      if { $path_end != "" } {
        set group_slack [get_property $path_end slack]
        set group_end [get_full_name [get_property $path_end endpoint]]
        set end_clock [get_property $path_end endpoint_clock]
        set group_clock [expr { $end_clock == "" ? "-" : [get_name $end_clock] }]
        report_checks -from [lindex $port_worst 1] -path_delay min -format full_clock_expanded \
          -fields {slew cap input_pins fanout} -digits 1 >> $report
      }
    }

    set reasons {}
    if { [llength $members] == 0 } { lappend reasons "no port" }
    foreach pattern $unmatched { lappend reasons "$pattern matches no input" }
    if { $port_worst == {} && [llength $members] > 0 } {
      lappend reasons "no timed port"
    } elseif { [llength $untimed] > 0 } {
      lappend reasons "ports without a hold path: [llength $untimed], for example [lindex $untimed 0]"
    }
    if { $port_worst != {} && ![string is double -strict $group_slack] } { lappend reasons "no path from $group_start" }
    if { [string is double -strict $group_slack] && $group_slack < $port_limit } { lappend reasons "under the limit" }
    if { [llength $reasons] > 0 } { lappend failed_groups $group }

    set figure [expr { [string is double -strict $group_slack] ? [format %.1f $group_slack] : "-" }]
    lappend port_rows [list $group [llength $members] [expr { [llength $members] - [llength $untimed] }] \
      $figure $group_clock $group_start $group_end $reasons]
  }
  set port_verdict [expr { [llength $failed_groups] == 0 && [llength $port_problems] == 0 ? "PASS" : "FAIL" }]
}

# Summary
set summary [open $out/$name.txt w]
puts $summary "$name: worst $role paths in ps, [llength $path_ends] listed, up to $count a path group"
puts $summary "DEF $def"
puts $summary "SPEF $spef ($open_outputs open outputs without a wire)"
puts $summary "SDC $sdc ($timed of [llength $endpoints] endpoints have a $role slack)"
foreach move $case_moves { puts $summary "  $move" }
puts $summary "Registers $registers, ports $ports"
if { $reference != {} } { puts $summary $reference_line }
set bin_labels [list "< [lindex $bin_edges 0]"]
for { set bin 1 } { $bin < [llength $bin_edges] } { incr bin } {
  lappend bin_labels "[lindex $bin_edges $bin-1] to [lindex $bin_edges $bin]"
}
lappend bin_labels ">= [lindex $bin_edges end]"
puts $summary "Endpoint $role slack histogram (ps): [join [lmap label $bin_labels count $bin_counts { string cat "$label: $count" }] {, }]"
foreach derate $derates { puts $summary "  $derate" }
dict for {direction worst_pin} $macro_worst {
  if { $worst_pin == {} } {
    puts $summary "No $role slack at a macro $direction"
  } else {
    puts $summary [format "Worst %s slack at a macro %s: %.1f (%s)" $role $direction {*}$worst_pin]
  }
}
puts $summary [format "%8s %5s %7s %7s %7s %7s %-6s %-14s %-22s %s" \
  slack depth cell wire skew launch check macro launch-cell "startpoint -> endpoint"]
foreach line $lines { puts $summary $line }
if { $role == "hold" } {
  puts $summary ""
  puts $summary [format "Worst hold slack from the input ports judged in %s, by group, in ps (limit %.1f)" $mode $port_limit]
  puts $summary [format "%-9s %5s %5s %8s %-8s %-4s %s" group ports timed slack clock pass "port -> endpoint"]
  foreach row $port_rows {
    lassign $row group group_count group_timed figure group_clock group_start group_end reasons
    set route [expr { $group_start == "" ? "-" : "$group_start -> [expr { $group_end == "" ? "-" : $group_end }]" }]
    puts $summary [format "%-9s %5d %5d %8s %-8s %-4s %s" $group $group_count $group_timed $figure \
      [expr { $group_clock == "" ? "-" : $group_clock }] [expr { $reasons == {} ? "yes" : "no" }] $route]
    foreach reason $reasons { puts $summary "          $reason" }
  }
  foreach problem $port_problems { puts $summary "  $problem" }
  puts $summary "Input port hold $port_verdict"
}
close $summary

if { $reference != {} && [llength $missing] > 0 } {
  fail "$timed of [llength $endpoints] endpoints have a $role slack, and [llength $missing] of the\
    [llength $reference] that [file tail $reference_file] lists are missing, for example [lindex $missing 0]"
}
puts [format "WORST PATHS %s: worst %s slack %.1f ps, %d paths, %d of %d endpoints timed" \
  $name $role $worst [llength $path_ends] $timed [llength $endpoints]]

if { $role == "hold" } {
  set figures {}
  foreach row $port_rows {
    lassign $row group group_count group_timed figure group_clock group_start group_end reasons
    lappend figures "$group [expr { $figure == "-" ? "none" : "$figure ps" }][expr { $reasons == {} ? "" : " ([join $reasons {, }])" }]"
  }
  set details {}
  if { $figures != {} } { lappend details [join $figures {, }] }
  lappend details {*}$port_problems
  puts [format "WORST PATHS %s: input port hold %s against %.1f ps, %s" \
    $name $port_verdict $port_limit [join $details {; }]]
  if { $port_verdict != "PASS" } { exit 1 }
}
exit 0
