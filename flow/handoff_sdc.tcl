# One mode's constraints on the routed block, with the port budgets resolved

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# Every corner is loaded, so that each port delay names the register nearest the
# mean arrival at all three and not only at the slow one.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach liberty $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $liberty
  }
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_OUT).written
write_sdc $written

# One command a line
# The writer breaks long commands over lines that end in a backslash, which hides an
# exception's -to and -through from line-based tools, so each command is joined again.
set handle [open $written]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text

# Every exception of the mode must be in the written file.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups}
set handle [open $::env(HANDOFF_MODE_SDC)]
set source [read $handle]
close $handle
set missing {}
foreach command $exceptions {
  set given [regexp -all -line "^\\s*$command\\M" $source]
  set kept [regexp -all -line "^\\s*$command\\M" $text]
  puts "$command: $given in the mode, $kept written"
  if { $kept != $given } {
    lappend missing $command
  }
}
if { [llength $missing] > 0 } {
  puts "Hand-off SDC differs from $::env(HANDOFF_MODE_SDC) in: $missing"
  exit 1
}

set handle [open $::env(HANDOFF_OUT) w]
puts -nonewline $handle $text
close $handle
file delete $written
