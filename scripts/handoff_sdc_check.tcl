# One SDC on the routed netlist and its parasitics at one corner, for the hand-off SDC check

proc fail { message } {
  puts "HANDOFF SDC SESSION FAIL: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set role [setting CHECK_ROLE]
if { $role ni { setup hold } } { fail "CHECK_ROLE must be setup or hold, not $role" }
set side [expr { $role == "setup" ? "max" : "min" }]
set_thread_count [setting CHECK_THREADS]

# Design and parasitics
foreach lef [setting CHECK_LEFS] {
  if { [catch { read_lef $lef } message] } { fail "cannot read $lef: $message" }
}
foreach liberty [setting CHECK_LIBS] {
  if { [catch { read_liberty $liberty } message] } { fail "cannot read $liberty: $message" }
}
set netlist [setting CHECK_NETLIST]
if { [catch { read_verilog $netlist; link_design [setting CHECK_TOP] } message] } {
  fail "cannot read $netlist: $message"
}
set spef [setting CHECK_SPEF]
if { [catch { read_spef $spef } message] } { fail "cannot read $spef: $message" }

# Exceptions as the SDC applies them
# Each command is counted as it runs, with its objects by name, so that two SDCs can be
# compared however their writers spelled the same exception.
set exception_commands {
  set_false_path set_max_delay set_min_delay set_multicycle_path
  set_case_analysis set_disable_timing set_clock_groups
}
set applied {}

proc describe_word { word } {
  if { [string is double -strict $word] } { return [format %.4f $word] }
  set names {}
  foreach item $word {
    if { [catch { sta::get_object_type $item } type] || $type == "?" } { return $word }
    if { [catch { get_full_name $item } name] } { set name [get_name $item] }
    lappend names "$type:$name"
  }
  if { [llength $names] == 0 } { return $word }
  return "\[[join [lsort $names] { }]\]"
}

# Options and values are sorted, because writers order them differently.
set flags { -setup -hold -rise -fall -ignore_clock_latency -reset_path -start -end
  -asynchronous -logically_exclusive -physically_exclusive -allow_paths }

proc describe { command words } {
  set parts {}
  for { set index 0 } { $index < [llength $words] } { incr index } {
    set word [lindex $words $index]
    if { [string index $word 0] == "-" && ![string is double -strict $word] } {
      if { $word in $::flags || $index + 1 == [llength $words] } {
        lappend parts $word
      } else {
        incr index
        lappend parts "$word [describe_word [lindex $words $index]]"
      }
    } else {
      lappend parts [describe_word $word]
    }
  }
  return "$command [join [lsort $parts] { }]"
}

# The timer reads each frame's command as a list to name the SDC line in its messages,
# so the call below is built with linsert and not with {*}.
foreach command $exception_commands {
  rename $command ::checked_$command
  proc $command { args } [string map [list COMMAND $command] {
    lappend ::applied [describe COMMAND $args]
    uplevel 1 [linsert $args 0 ::checked_COMMAND]
  }]
}

# The port budgets of the block's own SDC count from the built tree.
set ::clock_tree_built 1
set sdc [setting CHECK_SDC]
if { [catch { read_sdc $sdc } message] } { fail "cannot read $sdc: $message" }
foreach command $exception_commands {
  rename $command {}
  rename ::checked_$command $command
}
set_propagated_clock [all_clocks]

# Loads set by the SDC are timed right only once the parasitics are read again.
if { [catch { read_spef $spef } message] } { fail "cannot read $spef again: $message" }

# Figures
set constrained 0
set lines {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_$side]
  if { ![string is double -strict $slack] || abs($slack) > 1e20 } { continue }
  incr constrained
  lappend lines [format "%s %.3f" [get_full_name $pin] $slack]
}
set handle [open [setting CHECK_ENDPOINTS] w]
puts $handle [join [lsort $lines] "\n"]
close $handle
set handle [open [setting CHECK_EXCEPTIONS] w]
puts $handle [join [lsort $applied] "\n"]
close $handle

set unit [sta::unit_scale_suffix time]
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
if { ![string is double -strict $worst_slack] || abs($worst_slack) > 1e20 } {
  fail "no worst $role slack ($worst_slack)"
}
set path_exceptions [llength [lsearch -all -regexp $applied {^set_(false_path|max_delay|min_delay|multicycle_path) }]]
puts "HANDOFF SDC FIGURE worst_${role}_slack $worst_slack $unit"
puts "HANDOFF SDC FIGURE constrained_endpoints $constrained"
puts "HANDOFF SDC FIGURE path_exceptions $path_exceptions"
puts "HANDOFF SDC FIGURE other_exceptions [expr { [llength $applied] - $path_exceptions }]"
exit 0
