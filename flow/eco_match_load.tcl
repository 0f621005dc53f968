# Release 1.1 ECO on the routed 1.0 database: the tracker's match line loads with the head
#
# 1.0 loads the tracker's copy of the order point's line whenever the request queue's head
# register is free, so the conversion engine's unit gate, whose enable includes that load,
# never closes while the queue idles. The patched RTL loads it only when the head register
# takes a request: head free and a request waiting in the places or arriving from H3. We build
# that load from the registers' outputs beside the match register and move the match gates'
# enables onto it. The engine gate's enable is the design's latest path, so its load term gets
# a copy of the final AND beside the gate's OR. Every start cell keeps its place.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_reports.tcl]
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set log [open $report w]

proc note { text } {
  puts "ECO: $text"
  puts $::log $text
}

# Registers by their RTL name; synthesis appends the cell kind after a '$'
# The database keeps the netlist's escapes before brackets, so names are compared without them.
set start_insts [$block getInsts]
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc register { name } {
  set found {}
  foreach inst $::start_insts {
    if { [string first "$name\$" [plain_name $inst]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "ECO: register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of { net } {
  set iterm [$net getFirstOutput]
  if { $iterm == "NULL" } {
    error "ECO: net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc location { inst } {
  return [format "(%.3f, %.3f) um" [expr { [lindex [$inst getLocation] 0] / 1000.0 }] \
    [expr { [lindex [$inst getLocation] 1] / 1000.0 }]]
}

# Clock gates of the match register
# The tree builder may have put buffers between a gate and its registers.
set match_registers {}
foreach inst $start_insts {
  if { [string match {u_inflight_tracker.match_line\[*} [plain_name $inst]] } {
    lappend match_registers $inst
  }
}
if { [llength $match_registers] == 0 } {
  error "ECO: no register of u_inflight_tracker.match_line"
}
set match_gates {}
foreach register $match_registers {
  set source [driver_of [pin_net $register CLK]]
  while { ![string match ICG* [[$source getMaster] getName]] } {
    set source [driver_of [pin_net $source A]]
  }
  if { [lsearch -exact $match_gates $source] < 0 } {
    lappend match_gates $source
  }
}

# The old load: the head-free net on the match gates' enables
set old_nets {}
foreach gate $match_gates {
  set net [pin_net $gate ENA]
  if { [lsearch -exact $old_nets $net] < 0 } {
    lappend old_nets $net
  }
}
if { [llength $old_nets] != 1 } {
  error "ECO: the match gates have [llength $old_nets] enable nets, expected one"
}
set head_free [lindex $old_nets 0]
note "[llength $match_registers] match registers behind [llength $match_gates] gates, enable net [$head_free getName]"

# The engine gate's enable takes the load as one term of its OR
set engine_gate [$block findInst u_convert_gate.u_icg]
if { $engine_gate == "NULL" } {
  error "ECO: no cell u_convert_gate.u_icg"
}
set engine_or [driver_of [pin_net $engine_gate ENA]]
set engine_terms {}
foreach iterm [$engine_or getITerms] {
  if { [$iterm isInputSignal] && [$iterm getNet] == $head_free } {
    lappend engine_terms $iterm
  }
}
if { [llength $engine_terms] != 1 } {
  error "ECO: the engine gate's enable [$engine_or getName] reads the head-free net on [llength $engine_terms] pins"
}
set engine_term [lindex $engine_terms 0]
note "engine gate enable [$engine_or getName] ([[$engine_or getMaster] getName]) pin [[$engine_term getMTerm] getName]"

# Slack of the enables before the change, on the start's own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_start.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set enable_pins [concat [list u_convert_gate.u_icg/ENA] [lmap gate $match_gates { string cat [$gate getName] /ENA }]]
close $log
foreach pin $enable_pins {
  report_checks -to [get_pins $pin] -path_delay min_max -format full_clock_expanded -digits 1 >> $report
}
set log [open $report a]
puts $log "End of the start's paths; the ECO's follow."

# Requests that the head can take: the places' count and the H3 valid
# The flops give QN only, so the four inverted outputs meet in an AND.
set request_registers [list \
  [register u_host_ingress.stage3_valid] \
  [register {u_request_queue.u_places.count_q[0]}] \
  [register {u_request_queue.u_places.count_q[1]}] \
  [register {u_request_queue.u_places.count_q[2]}]]
set request_nets {}
foreach register $request_registers {
  lappend request_nets [pin_net $register QN]
}

# Places beside the match gates and beside the engine gate's OR
set x 0
set y 0
foreach gate $match_gates {
  set x [expr { $x + [lindex [$gate getLocation] 0] }]
  set y [expr { $y + [lindex [$gate getLocation] 1] }]
}
set match_place [list [expr { $x / [llength $match_gates] }] [expr { $y / [llength $match_gates] }]]
set engine_place [$engine_or getLocation]

# Start cells are locked, so legalization moves only the new ones.
set start_status [dict create]
foreach inst $start_insts {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# New cells
proc new_cell { master_name name place inputs } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    error "ECO: no cell $master_name"
  }
  # A cell and a net of one name would clash in the written netlist.
  set inst [odb::dbInst_create $::block $master ${name}_gate]
  set net [odb::dbNet_create $::block $name]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  return $net
}

set queue_empty [new_cell AND4x1_ASAP7_75t_R eco_queue_empty $match_place \
  [list A [lindex $request_nets 0] B [lindex $request_nets 1] C [lindex $request_nets 2] D [lindex $request_nets 3]]]
set queue_busy [new_cell INVx1_ASAP7_75t_R eco_queue_busy $match_place [list A $queue_empty]]
set match_load [new_cell AND2x2_ASAP7_75t_L eco_match_load $match_place [list A $head_free B $queue_busy]]
set engine_load [new_cell AND2x2_ASAP7_75t_SL eco_engine_load $engine_place [list A $head_free B $queue_busy]]

# Loads moved onto the new nets
foreach gate $match_gates {
  set iterm [$gate findITerm ENA]
  $iterm disconnect
  $iterm connect $match_load
}
$engine_term disconnect
$engine_term connect $engine_load
global_connect

detailed_placement
set new_cells {eco_queue_empty_gate eco_queue_busy_gate eco_match_load_gate eco_engine_load_gate}
foreach name $new_cells {
  set inst [$block findInst $name]
  note "added $name ([[$inst getMaster] getName]) at [location $inst]"
}

# Start cells back to their own status
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# Nets whose pins changed are routed again; others keep their wires.
set touched [concat [list $head_free $queue_empty $queue_busy $match_load $engine_load] $request_nets]
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  note "routed again: [$net getName]"
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Slack of the changed enables on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
close $log
foreach pin $enable_pins {
  report_checks -to [get_pins $pin] -path_delay min_max -format full_clock_expanded -digits 1 >> $report
}
report_corner_slack
