# Spare-cell trial on the routed grade: a change in metal alone through one island
#
# The grade carries spare cells so that a later functional fix can be made in metal alone
# (specification, section Spare cells). This stage tries that path on the routed grade with
# a change that keeps the function, so that the same sign-off checks judge it: the two RVT
# inverters of one island are put in series into the output net of the register nearest the
# island among those that SPARE_TRIAL_REGISTERS names. Their inputs leave their ties, whose
# nets are removed, and only the nets touched are routed again. No cell is added, removed,
# resized or moved, and the fill stays.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_spare.rpt w]

proc note { text } {
  puts "Spare trial: $text"
  puts $::report $text
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc um { dbu } {
  return [format "%.3f" [expr { $dbu / 1000.0 }]]
}

# The island's two RVT inverters
set island $::env(SPARE_TRIAL_ISLAND)
set inverters {}
foreach suffix {inv_r_0 inv_r_1} {
  set inst [$block findInst ${island}_$suffix]
  if { $inst == "NULL" } {
    utl::error FLW 180 "Spare trial: no cell ${island}_$suffix"
  }
  lappend inverters $inst
}
lassign $inverters first second
foreach inst $inverters {
  set out [[$inst findITerm Y] getNet]
  if { $out != "NULL" } {
    utl::error FLW 181 "Spare trial: [$inst getName] drives [$out getName], so it is not free"
  }
}

# The register: the nearest to the island's first inverter among those named
lassign [centre $first] ix iy
set best ""
foreach inst [$block getInsts] {
  if { ![string match $::env(SPARE_TRIAL_REGISTERS) [plain_name $inst]] } { continue }
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  lassign [centre $inst] x y
  set distance [expr { abs($x - $ix) + abs($y - $iy) }]
  if { $best == "" || $distance < [lindex $best 0] } {
    set best [list $distance $inst]
  }
}
if { $best == "" } {
  utl::error FLW 182 "Spare trial: no register matches $::env(SPARE_TRIAL_REGISTERS)"
}
lassign $best distance register
set output [$register findITerm QN]
set net [$output getNet]
if { $net == "NULL" } {
  utl::error FLW 183 "Spare trial: [$register getName]/QN is not connected"
}
set loads {}
foreach iterm [$net getITerms] {
  if { $iterm != $output } {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
note "island $island, register [$register getName] [um $distance] um away (Manhattan, centre to centre)"
note "net [$net getName]: [llength $loads] loads: [join $loads {, }]"

# Start state of every cell, to prove at the end that none moved or changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# The inverters' inputs leave their ties, and each tie's net goes with its wire.
set touched [list $net]
foreach inst $inverters {
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  if { $tie_net == "NULL" } {
    utl::error FLW 184 "Spare trial: [$inst getName]/A is not tied"
  }
  set tie_driver [$tie_net getFirstOutput]
  if { $tie_driver == "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]] } {
    utl::error FLW 185 "Spare trial: [$inst getName]/A is not on a tie cell"
  }
  set tie [$tie_driver getInst]
  note "[$inst getName]/A off its tie [$tie getName] (net [$tie_net getName], removed)"
  # The tie is dont_touch like the gate, which bars taking its net; it stays dont_touch after.
  $tie setDoNotTouch 0
  $tie_net setDoNotTouch 0
  set wire [$tie_net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  odb::dbNet_destroy $tie_net
  $tie setDoNotTouch 1
}

# Register QN -> first inverter -> second inverter -> the register's loads
$net setDoNotTouch 0
$output disconnect
set near [odb::dbNet_create $block spare_trial_qn]
set middle [odb::dbNet_create $block spare_trial_mid]
foreach new [list $near $middle] {
  $new setSigType SIGNAL
}
$output connect $near
[$first findITerm A] connect $near
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $net
set wire [$net getWire]
if { $wire != "NULL" } { odb::dbWire_destroy $wire }
lappend touched $near $middle
foreach routed $touched {
  note "routed again: [$routed getName]"
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_spare_drc.rpt -verbose 1
global_connect
check_placement -verbose

# No cell was added, removed, resized, moved or turned.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    note "added: $name"
    incr changed
    continue
  }
  if { [dict get $start_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    note "changed: $name"
    incr changed
  }
  dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
  note "removed: $name"
  incr changed
}
if { $changed } {
  utl::error FLW 186 "Spare trial: $changed cells were added, removed or changed"
}
note "cells: none added, removed, resized, moved or turned"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
