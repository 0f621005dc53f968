# Clock tree figures of one corner: skew, insertion and per-macro arrival

proc fail { message } {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    fail "$name is not set"
  }
  return $default
}

set corner [setting CLOCK_CORNER]
set judged_corner [setting CLOCK_JUDGED_CORNER ss]
set skew_limit [setting CLOCK_SKEW_LIMIT_PS 80]
set insertion_limit [setting CLOCK_INSERTION_LIMIT_PS 350]
set macro_pins_expected [setting CLOCK_MACRO_PINS 38]
set clock_name [setting CLOCK_NAME clk]
set table_file [setting CLOCK_TABLE]
set_thread_count [setting CLOCK_THREADS 2]

# Design and parasitics
# Standard-cell Liberty goes first, because the first file read sets the time unit.
foreach lef [setting CLOCK_LEFS] {
  if { [catch { read_lef $lef } message] } { fail "cannot read $lef: $message" }
}
foreach liberty [setting CLOCK_LIBS] {
  if { [catch { read_liberty $liberty } message] } { fail "cannot read $liberty: $message" }
}
set def [setting CLOCK_DEF]
if { [catch { read_def $def } message] } { fail "cannot read $def: $message" }
set sdc [setting CLOCK_SDC]
if { [catch { read_sdc $sdc } message] } { fail "cannot read $sdc: $message" }

# The figures describe the tree itself, so the SDC's timing derates are taken out.
unset_timing_derate
set_propagated_clock [all_clocks]

set spef [setting CLOCK_SPEF none]
if { $spef == "placement" } {
  source [setting CLOCK_SET_RC]
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif { $spef == "none" } {
  fail "no SPEF given for corner $corner"
} else {
  if { [catch { read_spef $spef } message] } { fail "cannot read $spef: $message" }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    fail "cannot read the parasitic annotation report"
  }

  # Only the clock network must be annotated for these figures.
  set unannotated_clock {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if { $name == "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name] } {
      continue
    }
    if { [string first "/" $name] < 0 } {
      set object [get_ports -quiet $name]
    } else {
      set object [get_pins -quiet $name]
    }
    if { [llength $object] != 1 || [catch { get_property $object clocks } clocks] || [llength $clocks] > 0 } {
      lappend unannotated_clock $name
    }
  }
  if { [llength $unannotated_clock] > 0 } {
    fail "[llength $unannotated_clock] clock-network drivers have no parasitics in $spef, for example [lindex $unannotated_clock 0]"
  }
  set parasitics "extracted ([file tail $spef])"
}

set clock [get_clocks -quiet $clock_name]
if { [llength $clock] != 1 } { fail "no clock $clock_name in $sdc" }

# Arrivals count from the clock edge at the port. The SDC sets no source latency.
set source_arrival 0

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# Macro clock pins
# The regfile's write clock has no timing check of its own, so macro clock pins are
# found by the clock they carry, not as register clocks.
set macro_rows {}
set macro_pins {}
foreach inst [get_cells *] {
  if { ![[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if { [llength [get_property $pin clocks]] == 0 } {
      continue
    }
    lappend macro_pins $pin
    lappend macro_rows [list [get_full_name $inst] [get_property $pin lib_pin_name] [get_property $inst ref_name] $pin]
  }
}

# Core flops and macro pins together
set sinks [all_registers -clock $clock -clock_pins]
set seen {}
foreach pin $sinks { dict set seen [get_full_name $pin] 1 }
foreach pin $macro_pins {
  if { ![dict exists $seen [get_full_name $pin]] } { lappend sinks $pin }
}

set unclocked {}
set latest ""
set earliest ""
foreach pin $sinks {
  set arrival [arrival $pin]
  if { $arrival == "" } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr { $arrival - $source_arrival }]
  if { $latest == "" || $arrival > [lindex $latest 0] } { set latest [list $arrival [get_full_name $pin]] }
  if { $earliest == "" || $arrival < [lindex $earliest 0] } { set earliest [list $arrival [get_full_name $pin]] }
}
if { $latest == "" } { fail "no clock pin of $clock_name has an arrival" }

# Report
set time_unit [sta::unit_scale_suffix time]
set to_ps [expr { [sta::unit_scale time] / 1e-12 }]
set skew [expr { ([lindex $latest 0] - [lindex $earliest 0]) * $to_ps }]
set insertion [expr { [lindex $latest 0] * $to_ps }]
set lines {}
lappend lines "Clock $clock_name at corner $corner, parasitics $parasitics, no derates"
lappend lines [format "%-44s %10s" "Sinks (flop and macro clock pins)" [llength $sinks]]
lappend lines [format "%-44s %10.1f ps  %s" "Insertion (latest arrival)" $insertion [lindex $latest 1]]
lappend lines [format "%-44s %10.1f ps  %s" "Earliest arrival" [expr { [lindex $earliest 0] * $to_ps }] [lindex $earliest 1]]
lappend lines [format "%-44s %10.1f ps" "Skew" $skew]
# The port budgets count from this mean (the constraints' at_mean_arrival).
if { [catch { mean_clock_arrival $clock_name } mean] } { fail "no mean clock arrival: $mean" }
set mean [expr { $mean * $to_ps }]
lappend lines [format "%-44s %10.1f ps" "Mean register arrival" $mean]
lappend lines ""
lappend lines [format "%-42s %-5s %-18s %10s" "Macro" "Pin" "Cell" "Arrival ps"]
set missing_macro_arrivals 0
foreach row [lsort -index 0 $macro_rows] {
  lassign $row name pin cell object
  set arrival [arrival $object]
  if { $arrival == "" } {
    incr missing_macro_arrivals
    lappend lines [format "%-42s %-5s %-18s %10s" $name $pin $cell "none"]
  } else {
    lappend lines [format "%-42s %-5s %-18s %10.1f" $name $pin $cell [expr { ($arrival - $source_arrival) * $to_ps }]]
  }
}
foreach line $lines { puts $line }
set handle [open $table_file w]
puts $handle [join $lines "\n"]
close $handle

# Verdict
set misses {}
if { [llength $unclocked] > 0 } {
  lappend misses "[llength $unclocked] clock pins have no arrival, for example [lindex $unclocked 0]"
}
if { [llength $macro_rows] != $macro_pins_expected } {
  lappend misses "[llength $macro_rows] macro clock pins found, $macro_pins_expected expected"
}
if { $missing_macro_arrivals > 0 } {
  lappend misses "$missing_macro_arrivals macro clock pins have no arrival"
}
# A drop-in grade keeps the mean of the release that it replaces, at every corner given.
set mean_reference [setting CLOCK_MEAN_REFERENCE_PS_[string toupper $corner] none]
if { $mean_reference != "none" } {
  set mean_tolerance [setting CLOCK_MEAN_TOLERANCE_PS 5]
  if { abs($mean - $mean_reference) > $mean_tolerance } {
    lappend misses [format "mean register arrival %.1f ps is more than %s ps from %s ps" $mean $mean_tolerance $mean_reference]
  }
}
if { $corner == $judged_corner } {
  if { $skew > $skew_limit } {
    lappend misses [format "skew %.1f ps over the limit of %s ps" $skew $skew_limit]
  }
  if { $insertion > $insertion_limit } {
    lappend misses [format "insertion %.1f ps over the limit of %s ps" $insertion $insertion_limit]
  }
}

# Details for the clock report document
if { [info exists ::env(CLOCK_DETAILS)] && $::env(CLOCK_DETAILS) != "" } {
  source [file join [file dirname [info script]] clock_details.tcl]
}

foreach miss $misses { puts "miss: $miss" }
if { [llength $misses] > 0 } {
  puts "CLOCK REPORT FAIL ($corner)"
  exit 1
}
if { $corner == $judged_corner } {
  puts [format "CLOCK REPORT PASS (%s, skew %.1f ps, insertion %.1f ps)" $corner $skew $insertion]
} else {
  puts "CLOCK REPORT PASS ($corner, figures only; the limits apply at $judged_corner)"
}
exit 0
