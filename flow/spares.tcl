# Spare cell islands beside each unit's registers, made ahead of the scan stitch

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Settings
set spare_cells [expr { [info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : 550 }]
# The resizer reports a tie output that feeds more than one pin and leaves it as it is,
# so by default every spare input has a tie cell of its own.
set tie_fanout [expr { [info exists ::env(SPARE_TIE_FANOUT)] ? $::env(SPARE_TIE_FANOUT) : 1 }]
if { [info exists ::env(SPARE_UNITS)] } {
  set units $::env(SPARE_UNITS)
} else {
  set units {host_ingress mode_table request_queue inflight_tracker convert_engine write_buffer
    read_buffer encoder decoder dfi_egress dfi_ingress host_egress failure_history csr_block
    ring_node}
}

# Island contents
# The mix follows the placed netlist, which is mostly RVT. A metal-only fix cannot change
# a cell's threshold, so the inverter, AO32 and XOR2 also come in LVT for critical paths.
# The clock gate is the LVT x2 cell because the flow bars the others.
set recipe {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  AO32x1_ASAP7_75t_R 1
  OA22x2_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 2
  INVx1_ASAP7_75t_L 1
  AO32x1_ASAP7_75t_L 1
  XOR2x2_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_R 1
  ICGx2_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set island_size 0
foreach { name count } $recipe {
  if { [$db findMaster $name] == "NULL" } {
    utl::error FLW 160 "Spare cell master $name is not in the libraries"
  }
  incr island_size $count
}

# The unit clock of a register, through buffers and the enable gates that synthesis
# inferred, up to a unit gate or a port
proc unit_clock { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" || [is_port $driver] } {
      return $net
    }
    set stage [$driver getInst]
    if { [regexp {^ICG} [[$stage getMaster] getName]] && ![regexp {^u_\w+_gate\.u_icg$} [$stage getName]] } {
      set net [[$stage findITerm CLK] getNet]
    } elseif { [is_buffer [$stage getMaster]] } {
      set net [[$stage findITerm A] getNet]
    } else {
      return $net
    }
  }
  return "NULL"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Registers by unit
set registers [dict create]
foreach unit $units {
  dict set registers $unit {}
}
foreach inst [$block getInsts] {
  if { ![is_flop [$inst getMaster]] || ![regexp {^u_([a-z_]+)\.} [$inst getName] -> unit] } {
    continue
  }
  if { [dict exists $registers $unit] } {
    dict lappend registers $unit $inst
  }
}
set register_total 0
dict for { unit flops } $registers {
  if { [llength $flops] == 0 } {
    utl::error FLW 161 "Unit $unit has no registers named u_$unit.*"
  }
  incr register_total [llength $flops]
}

# Islands by unit
# Every unit gets one island, and the rest go by register count, largest remainder first.
set island_total [expr { max([llength $units], round(double($spare_cells) / $island_size)) }]
set spare_islands [dict create]
set remainders {}
set given 0
dict for { unit flops } $registers {
  set share [expr { double($island_total) * [llength $flops] / $register_total }]
  set count [expr { max(1, int($share)) }]
  dict set spare_islands $unit $count
  incr given $count
  lappend remainders [list $unit [expr { $share - int($share) }]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if { $given >= $island_total } {
    break
  }
  dict incr spare_islands [lindex $entry 0]
  incr given
}

# Free space
# An island keeps off every macro and its halo. The margin also leaves room for the
# island itself, so that the legalizer can settle it beside its target.
set core [$block getCoreArea]
set halo_x [expr { round(([info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 0) * $dbu) }]
set halo_y [expr { round(([info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 0) * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set island_rows 4
set island_width 0
foreach { name count } $recipe {
  set master [$db findMaster $name]
  set tied 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} } {
      incr tied
    }
  }
  if { [is_flop $master] } {
    set tied 1
  }
  set ties [expr { ($tied + $tie_fanout - 1) / $tie_fanout }]
  incr island_width [expr { $count * ([$master getWidth] + $ties * [$tie_master getWidth]) }]
}
set island_width [expr { $island_width / $island_rows + 4 * $site_width }]
set island_height [expr { $island_rows * $row_height }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo_x - $island_width / 2 }] \
      [expr { [$box yMin] - $halo_y - $island_height / 2 }] \
      [expr { [$box xMax] + $halo_x + $island_width / 2 }] \
      [expr { [$box yMax] + $halo_y + $island_height / 2 }]]
  }
}

proc free_point { x y keepouts core width height } {
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set x [expr { min(max($x, [$core xMin] + $width / 2), [$core xMax] - $width / 2) }]
    set y [expr { min(max($y, [$core yMin] + $height / 2), [$core yMax] - $height / 2) }]
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set steps [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
          [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $steps] 0] distance x y
        set moved 1
      }
    }
    if { !$moved } {
      return [list $x $y]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::error FLW 162 "No free place for a spare island near [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]"
}

# A tie output feeds at most tie_fanout spare inputs of its own island.
proc tie_input { iterm island } {
  upvar 1 tie_net tie_net tie_loads tie_loads tie_index tie_index
  upvar 1 block block tie_master tie_master tie_fanout tie_fanout placed placed
  if { $tie_net == "NULL" || $tie_loads >= $tie_fanout } {
    # A net may not share its name with an instance in the written netlist.
    set tie [odb::dbInst_create $block $tie_master "${island}_tie_$tie_index"]
    set tie_net [odb::dbNet_create $block "${island}_low_$tie_index"]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    lappend placed $tie
    set tie_loads 0
    incr tie_index
  }
  $iterm connect $tie_net
  incr tie_loads
}

# Islands
set created [dict create]
dict for { unit flops } $registers {
  set count [dict get $spare_islands $unit]

  # Groups of equal register count along the unit's longer side
  set points [lmap inst $flops { list $inst {*}[centre $inst] }]
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set points [lsort -integer -index $axis $points]
  set total [llength $points]

  for { set island 0 } { $island < $count } { incr island } {
    set group [lrange $points [expr { $island * $total / $count }] [expr { ($island + 1) * $total / $count - 1 }]]
    set sum_x 0
    set sum_y 0
    set clocks [dict create]
    foreach point $group {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
      set clock [unit_clock [lindex $point 0]]
      if { $clock != "NULL" } {
        dict incr clocks $clock
      }
    }
    # The island stands at the group's register nearest its centroid, which lies on the
    # unit's own logic even where the group spans several slices.
    set mean_x [expr { $sum_x / [llength $group] }]
    set mean_y [expr { $sum_y / [llength $group] }]
    set anchor [lindex [lsort -integer -index 0 [lmap point $group {
      list [expr { abs([lindex $point 1] - $mean_x) + abs([lindex $point 2] - $mean_y) }] {*}[lrange $point 1 2]
    }]] 0]
    lassign [free_point [lindex $anchor 1] [lindex $anchor 2] $keepouts $core $island_width $island_height] x y
    set clock_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $clocks] 0]
    if { $clock_net == "" } {
      utl::error FLW 163 "No clock reaches the registers of unit $unit"
    }

    # Scan enable from the register nearest the island
    set nearest [lindex [lsort -integer -index 1 [lmap point $group {
      list [lindex $point 0] [expr { abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) }]
    }]] 0 0]
    set scan_enable [[$nearest findITerm SE] getNet]

    # Cells, inputs tied low
    set name "spare_${unit}_$island"
    set placed {}
    set tie_net "NULL"
    set tie_loads 0
    set tie_index 0
    set index 0
    foreach { master_name number } $recipe {
      set master [$db findMaster $master_name]
      for { set copy 0 } { $copy < $number } { incr copy } {
        set kind [string tolower [regsub {x[0-9p]+f?_ASAP7_75t_(\w+)$} $master_name {_\1}]]
        set inst [odb::dbInst_create $block $master "${name}_${kind}_$index"]
        lappend placed $inst
        incr index
        dict incr created $master_name

        # A spare flop is clocked by its unit's clock and scan enable, and the chain stitch
        # that follows takes its SI and QN like any other. The tree builder stops on a
        # flop that is dont_touch, so flops are left free.
        if { [is_flop $master] } {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $scan_enable
          tie_input [$inst findITerm D] $name
          continue
        }
        # The spare clock gate has its CLK tied as well, which keeps it off the tree.
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            tie_input $iterm $name
          }
        }
        $inst setDoNotTouch 1
      }
    }

    # Nets can be held only once every pin is on them.
    foreach inst $placed {
      if { [$inst getMaster] == $tie_master } {
        [[$inst findITerm L] getNet] setDoNotTouch 1
      }
    }

    # Packed in rows around the target, for the legalizer to settle
    set left [expr { [$core xMin] + (($x - $island_width / 2 - [$core xMin]) / $site_width) * $site_width }]
    set bottom [expr { [$core yMin] + (($y - $island_height / 2 - [$core yMin]) / $row_height) * $row_height }]
    set cursor $left
    set row 0
    foreach inst $placed {
      set width [[$inst getMaster] getWidth]
      if { $cursor + $width > $left + $island_width && $cursor > $left } {
        set cursor $left
        set row [expr { ($row + 1) % $island_rows }]
      }
      $inst setLocation $cursor [expr { $bottom + $row * $row_height }]
      $inst setPlacementStatus PLACED
      incr cursor $width
    }
    puts [format "Spare island %-26s %3d cells, %d ties, at %8.3f %8.3f, clock %s" $name \
      [expr { [llength $placed] - $tie_index }] $tie_index [expr { $x / double($dbu) }] \
      [expr { $y / double($dbu) }] [$clock_net getName]]
  }
}

global_connect

set spare_count 0
dict for { master_name number } $created {
  puts [format "Spare %-24s %4d" $master_name $number]
  incr spare_count $number
}
puts "Spare cells: $spare_count in $given islands"
