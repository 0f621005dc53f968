# Power of the netlist and parasitics under one window's activity

proc fail { message } {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set_thread_count [expr { [info exists ::env(POWER_THREADS)] ? $::env(POWER_THREADS) : 2 }]

# Design and parasitics
# Standard-cell Liberty goes first, because the first file read sets the units.
foreach lef [setting POWER_LEFS] {
  if { [catch { read_lef $lef } message] } { fail "cannot read $lef: $message" }
}
foreach liberty [setting POWER_LIBS] {
  if { [catch { read_liberty $liberty } message] } { fail "cannot read $liberty: $message" }
}
set def [setting POWER_DEF]
if { [catch { read_def $def } message] } { fail "cannot read $def: $message" }
set sdc [setting POWER_SDC]
if { [catch { read_sdc $sdc } message] } { fail "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]

set spef [setting POWER_SPEF]
if { $spef == "placement" } {
  source [setting POWER_SET_RC]
  estimate_parasitics -placement
} else {
  if { [catch { read_spef $spef } message] } { fail "cannot read $spef: $message" }
}

# Activity
set saif [setting POWER_SAIF]
if { [catch { read_saif -scope [setting POWER_SCOPE] $saif } message] } { fail "cannot read $saif: $message" }
with_output_to_variable coverage { report_activity_annotation }
if { ![regexp {saif\s+(\d+)} $coverage -> annotated] || ![regexp {unannotated\s+(\d+)} $coverage -> unannotated] } {
  fail "cannot read the activity annotation of $saif"
}
set share [expr { 100.0 * $annotated / max(1, $annotated + $unannotated) }]
puts [format "activity on %d pins, %d without (%.2f%% annotated)" $annotated $unannotated $share]
if { $share < [setting POWER_MIN_ANNOTATED_PCT] } {
  fail "only [format %.2f $share]% of pins have activity from $saif"
}

# Design total and every instance
set out [setting POWER_OUT]
set name [setting POWER_NAME]
if { [catch { report_power -format json > $out/$name.json } message] } { fail "report_power: $message" }

set scene [expr { [llength [info commands sta::cmd_scene]] ? [sta::cmd_scene] : [sta::cmd_corner] }]
set table [open $out/$name.tsv w]
foreach instance [get_cells *] {
  set power [sta::instance_power $instance $scene]
  if { [llength $power] != 4 } { fail "no power for [get_full_name $instance]" }
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}[lrange $power 0 2]] "\t"]
}
close $table
puts "wrote $out/$name.json and $out/$name.tsv"
exit 0
