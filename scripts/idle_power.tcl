# Power of the same netlist and parasitics under each activity file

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

# One report for each window, in this session
set scope [setting POWER_SCOPE]
foreach { window saif } [setting POWER_WINDOWS] {
  if { [catch { read_saif -scope $scope $saif } message] } { fail "cannot read $saif: $message" }
  with_output_to_variable coverage { report_activity_annotation }
  if { ![regexp {saif\s+(\d+)} $coverage -> annotated] || ![regexp {unannotated\s+(\d+)} $coverage -> unannotated] } {
    fail "cannot read the activity annotation of $saif"
  }
  set share [expr { 100.0 * $annotated / max(1, $annotated + $unannotated) }]
  puts [format "window %s: activity on %d pins, %d without (%.1f%% annotated)" $window $annotated $unannotated $share]
  if { $share < 95.0 } {
    fail "only [format %.1f $share]% of pins have activity from $saif"
  }
  set report [file join [setting POWER_OUT] $window.json]
  if { [catch { report_power -format json > $report } message] } { fail "report_power: $message" }
  puts "wrote $report"
}
exit 0
