# Root size on the routed grade, to hold 1.1's mean register arrival
#
# The neighbours clock their port registers at 1.1's mean register arrival, and the routed
# grade's tree sets its own. Extraction measures it, and the tree's root buffer takes the
# size from CLOCK_ROOT_CELLS that brings the mean nearest 1.1's at both corners. A new size
# at the root moves every register's clock alike, so no path between registers moves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_root.rpt w]

proc note { text } {
  puts "Root: $text"
  puts $::report $text
}

# Constraints with the mean-arrival helper, and the start's own extraction
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_start.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The root buffer, behind the delay buffer at the clock pin where the layout has one
set port_net [[$block findBTerm clk] getNet]
if { [llength [$port_net getITerms]] != 1 } {
  utl::error FLW 172 "The clock pin drives more than one cell"
}
set root [[lindex [$port_net getITerms] 0] getInst]
set delay_note "no delay buffer"
if { $::env(CLOCK_ROOT_DELAY_CELLS) != "" } {
  set delay $root
  set root_net [[$delay findITerm Y] getNet]
  set root ""
  foreach iterm [$root_net getITerms] {
    if { [$iterm getInst] != $delay } { set root [$iterm getInst] }
  }
  if { $root == "" || [llength [$root_net getITerms]] != 2 } {
    utl::error FLW 171 "The clock pin does not drive a delay buffer and the root buffer alone"
  }
  set delay_note "delay [$delay getName] ([[$delay getMaster] getName])"
}
set start_cell [[$root getMaster] getName]
note "$delay_note, root [$root getName] ($start_cell)"

# The mean is taken without the derates, as the clock report takes it.
unset_timing_derate
set best ""
foreach cell $::env(CLOCK_ROOT_CELLS) {
  $root swapMaster [$db findMaster $cell]
  set slow [mean_clock_arrival clk slow]
  set fast [mean_clock_arrival clk fast]
  set error [expr { max(abs($slow - $::env(CLOCK_MEAN_REFERENCE_PS_SLOW)), abs($fast - $::env(CLOCK_MEAN_REFERENCE_PS_FAST))) }]
  note [format "root %-20s mean %6.1f ps slow, %6.1f ps fast" $cell $slow $fast]
  if { $best == "" || $error < [lindex $best 0] } { set best [list $error $cell] }
}
lassign $best error cell
$root swapMaster [$db findMaster $cell]
note [format "root %s, within %.1f ps of %s ps slow and %s ps fast" $cell $error \
  $::env(CLOCK_MEAN_REFERENCE_PS_SLOW) $::env(CLOCK_MEAN_REFERENCE_PS_FAST)]

# A new size is placed legally with every other cell locked, and the root's two nets are
# routed again.
if { $cell != $start_cell } {
  set start_status [dict create]
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
  }
  $root setPlacementStatus PLACED
  global_route -start_incremental
  detailed_placement
  foreach inst [$block getInsts] {
    if { [dict exists $start_status [$inst getName]] } {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
  foreach iterm [$root getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      set wire [$net getWire]
      if { $wire != "NULL" } { odb::dbWire_destroy $wire }
      note "routed again: [$net getName]"
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_root_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  note "root moved to [$root getLocation]"
} else {
  note "the root keeps its size, so the layout is the start's"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
