# Slice plan for the twenty macros

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set columns [slice_columns]

# Each macro sits at the east side of its column, so its west-edge pins face the
# column's logic. The gap to the next column keeps both keep-outs clear of each other.
set east_gap 1.08
# Bands start 10.8 um in from the north and south core edges, which leaves rows for
# the host and DFI port registers outside the macro bands.
set band_margin 10.8

proc find_macros_by { master_name hierarchy } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name
         && [string match "${hierarchy}*" [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc slice_index { inst hierarchy } {
  set tail [string range [$inst getName] [string length $hierarchy] end]
  if { ![regexp {(\d+)} $tail -> index] } {
    utl::error FLW 110 "No slice index in macro name [$inst getName]"
  }
  return $index
}

proc place_at { inst x y } {
  puts [format "Macro %-45s at %8.3f %8.3f R0" [$inst getName] $x $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# Snap to the site width in x and to a common multiple of the row height and the
# M4 pitch in y, so the macro pins land on M4 tracks.
proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# Buffer macros: write buffer in the upper band, read buffer in the lower band
foreach {hierarchy band} {u_write_buffer upper u_read_buffer lower} {
  set insts [find_macros_by fakeregfile_64x64 $hierarchy]
  if { [llength $insts] != 9 } {
    utl::error FLW 111 "Expected 9 fakeregfile_64x64 under $hierarchy, found [llength $insts]"
  }
  foreach inst $insts {
    set k [slice_index $inst $hierarchy]
    if { ![dict exists $columns $k] || $k > 8 } {
      utl::error FLW 112 "Macro [$inst getName] has no slice $k"
    }
    set master [$inst getMaster]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    set x [snap [expr { [lindex [dict get $columns $k] 1] - $east_gap - $width }] 0.054]
    if { $band == "upper" } {
      set y [snap [expr { $core_y1 - $band_margin - $height }] 2.16]
    } else {
      set y [snap [expr { $core_y0 + $band_margin }] 2.16]
    }
    place_at $inst $x $y
  }
}

# Table macros in the control column: mode table north, failure history south
foreach {hierarchy band} {u_mode_table upper u_failure_history lower} {
  set insts [find_macros_by fakeram7_256x32 $hierarchy]
  if { [llength $insts] != 1 } {
    utl::error FLW 113 "Expected one fakeram7_256x32 under $hierarchy, found [llength $insts]"
  }
  set inst [lindex $insts 0]
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set x [snap [expr { [lindex [dict get $columns control] 1] - $east_gap - $width }] 0.054]
  if { $band == "upper" } {
    set y [snap [expr { $core_y1 - $band_margin - $height }] 2.16]
  } else {
    set y [snap [expr { $core_y0 + $band_margin }] 2.16]
  }
  place_at $inst $x $y
}

check_macros
