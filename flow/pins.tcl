# Port placement: host on the north edge, DFI on the south, ring, reset and scan on the west

source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set ::die_y1 [expr { [$die yMax] / double($dbu) }]
set columns [slice_columns]
dict for {column span} $columns {
  lassign $span column_x0($column) column_x1($column)
}

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_bits { bus first count } {
  set names {}
  for { set i $first } { $i < $first + $count } { incr i } {
    lappend names "$bus\[$i\]"
  }
  return $names
}

proc interleave { first second } {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

# Pins go on vertical tracks (M5, pitch 0.048) for the north and south edges and on
# horizontal tracks (M4, pitch 0.048) for the west edge, centred in their span.
proc place_span { names edge from to } {
  set pitch 0.048
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set first [expr { int(ceil(($from - 0.012) / $pitch)) }]
  set last [expr { int(floor(($to - 0.012) / $pitch)) }]
  set step [expr { ($last - $first + 1) / $count }]
  if { $step < 2 } {
    utl::error FLW 120 "$count pins do not fit between $from and $to on the $edge edge"
  }
  set first [expr { $first + ($last - $first - $step * ($count - 1)) / 2 }]
  set index 0
  foreach name $names {
    set track [expr { 0.012 + ($first + $index * $step) * $pitch }]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $track $::die_y1] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    dict set ::placed_pins $name $edge
    incr index
  }
}
set ::placed_pins {}

# North: data bits above their slice, control and clock above the control column
for { set k 0 } { $k < 8 } { incr k } {
  set names [interleave [bus_bits host_req_wdata [expr { 64 * $k }] 64] \
    [bus_bits host_rsp_rdata [expr { 64 * $k }] 64]]
  place_span $names north $column_x0($k) $column_x1($k)
}
set names [interleave [bus_bits host_req_wmeta 0 48] [bus_bits host_rsp_rmeta 0 48]]
place_span $names north $column_x0(8) $column_x1(8)

set clock_x [expr { $die_x1 / 2.0 }]
place_pin -pin_name clk -layer M5 -location [list [expr { round(($clock_x - 0.012) / 0.048) * 0.048 + 0.012 }] $::die_y1] \
  -pin_size {0.024 0.192} -force_to_die_boundary
dict set ::placed_pins clk north
set host_control {}
foreach name [port_names host_*] {
  if { ![dict exists $::placed_pins $name] } {
    lappend host_control $name
  }
}
set half [expr { [llength $host_control] / 2 }]
place_span [lrange $host_control 0 [expr { $half - 1 }]] north $column_x0(control) [expr { $clock_x - 0.5 }]
place_span [lrange $host_control $half end] north [expr { $clock_x + 0.5 }] $column_x1(control)

# South: device k of both DFI lines below slice k, control below the control column
for { set k 0 } { $k < 10 } { incr k } {
  set names [interleave [bus_bits dfi_req_wdata [expr { 64 * $k }] 64] \
    [bus_bits dfi_rd_data [expr { 64 * $k }] 64]]
  place_span $names south $column_x0($k) $column_x1($k)
}
set dfi_control {}
foreach name [port_names dfi_*] {
  if { ![dict exists $::placed_pins $name] } {
    lappend dfi_control $name
  }
}
place_span $dfi_control south $column_x0(control) $column_x1(control)

# West: resets and ring in the upper half, scan in the lower half
set ring_names [concat rst_n ring_rst_n ring_clk [port_names ring_in_*] [port_names ring_out_*]]
place_span $ring_names west [expr { $::die_y1 / 2.0 }] $::die_y1
set scan_names [concat scan_en [interleave [bus_bits scan_in 0 32] [bus_bits scan_out 0 32]]]
place_span $scan_names west 0 [expr { $::die_y1 / 2.0 }]

# Every port must have a place in the plan
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && ![dict exists $::placed_pins [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 121 "Ports outside the pin plan: [lrange $missing 0 9]"
}
