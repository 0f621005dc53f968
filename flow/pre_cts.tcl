# Unit clock gates beside the root and the clock wire estimate

source [file join [file dirname [info script]] tool_steps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimates
# Clock wires are estimated on M5, where the trunk runs, not at the platform's 51 ohm/um.
tool_step forecast_estimates
set_wire_rc -clock -layer M5

# Unit gates
set unit_gates {}
foreach inst [$block getInsts] {
  if { [regexp {^u_\w+_gate\.u_icg$} [$inst getName]]
       && [regexp {^ICG} [[$inst getMaster] getName]] } {
    lappend unit_gates $inst
  }
}
set unit_gates [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } $unit_gates]
if { [llength $unit_gates] != $::env(UNIT_CLOCK_GATES) } {
  utl::error FLW 150 "Expected $::env(UNIT_CLOCK_GATES) unit clock gates, found [llength $unit_gates]"
}

# The gates stand in three rows of three, centred under the clk pin and
# UNIT_GATE_DEPTH below the core's north edge, so every unit's branch starts at the root.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set top_row_y [expr { [$core yMax] - round($::env(UNIT_GATE_DEPTH) * $dbu / $row_height) * $row_height }]
set pitch_x [expr { 4 * [[[lindex $unit_gates 0] getMaster] getWidth] }]
set pitch_x [expr { ($pitch_x / $site_width) * $site_width }]
set index 0
foreach inst $unit_gates {
  set column [expr { $index % 3 - 1 }]
  set row [expr { $index / 3 }]
  set x [expr { $centre_x + $column * $pitch_x - [[$inst getMaster] getWidth] / 2 }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { $top_row_y - 2 * $row * $row_height }]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  incr index
}
detailed_placement
foreach inst $unit_gates {
  lassign [$inst getLocation] x y
  puts [format "Unit gate %-24s at %8.3f %8.3f" [$inst getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  $inst setPlacementStatus FIRM
}
