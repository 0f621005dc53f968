# ECO round on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_reports.tcl]
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics by corner, the flow's own extraction unless sign-off's files are named
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}
report_corner_slack

# Cells as they stand, so that the repair's changes can be found
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair only what misses, with no margin kept in hand
set missed 0
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    if { [sta::worst_slack_scene [sta::find_scene $corner] $side] < 0 } {
      set missed 1
    }
  }
}
# Slew and capacitance misses on the extracted parasitics
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "ECO: $slew_misses slew and $cap_misses capacitance misses"

remove_fillers
global_route -start_incremental
if { $slew_misses > 0 || $cap_misses > 0 } {
  repair_design -verbose
}
if { $missed } {
  repair_timing -setup_margin 0 -hold_margin 0 -verbose
} else {
  puts "ECO: no timing miss at any corner, nothing to repair"
}
detailed_placement

# Nets on new, resized or moved cells lose their wires, so the router takes them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# Route, fill and supplies
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]

# Timing of the patched layout on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_spef $::env(RESULTS_DIR)/7_eco.spef
report_corner_slack
