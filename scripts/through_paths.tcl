# Worst setup or hold slack through each named pin, for the record of a metal-only change

proc fail { message } {
  puts "THROUGH PATHS FAIL: $message"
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

set side [setting THROUGH_SIDE]
if { $side ni { max min } } { fail "THROUGH_SIDE must be max or min, not $side" }
set_thread_count [setting THROUGH_THREADS]

# Standard-cell Liberty goes first, because the first file read sets the time unit.
foreach lef [setting THROUGH_LEFS] { read_input read_lef $lef }
foreach liberty [setting THROUGH_LIBS] { read_input read_liberty $liberty }
read_input read_def [setting THROUGH_DEF]
read_input read_spef [setting THROUGH_SPEF]

# The port budgets of the SDC count from the mean arrival of the built tree, and loads set by
# the SDC are timed right only once the parasitics are read again.
set ::clock_tree_built 1
read_input read_sdc [setting THROUGH_SDC]
set_propagated_clock [all_clocks]
read_input read_spef [setting THROUGH_SPEF]

# A pin that this layout lacks or that no path crosses is written as such, never as a slack.
set out [open [setting THROUGH_OUT] w]
foreach name [setting THROUGH_PINS] {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    puts $out [format "%-44s %s" $name "no such pin"]
    continue
  }
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $out [format "%-44s %s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-44s %8.1f ps  to %s" $name $slack $end]
  report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {cap slew fanout} -digits 1
}
close $out
puts "THROUGH PATHS done: [setting THROUGH_OUT]"
