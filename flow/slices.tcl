# Column spans of the slice plan, west to east, in microns

proc slice_columns { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { [$core xMin] / double($dbu) }]
  set control_width $::env(CONTROL_COLUMN_WIDTH)
  set slice_width [expr { ([$core xMax] / double($dbu) - $x - $control_width) / 10.0 }]
  set spans {}
  foreach column $::env(SLICE_ORDER) {
    set width [expr { $column == "control" ? $control_width : $slice_width }]
    dict set spans $column [list $x [expr { $x + $width }]]
    set x [expr { $x + $width }]
  }
  return $spans
}
