# 1.4: CONTROL.history_hold in metal alone, through the spare cells of 1.3's routed database
#
# The register is the spare flop of the registers' island spare_csr_block_1, which the tree
# already clocks from the same register_clock leaf as CONTROL.host_enable. It has no reset
# and only QN, so two of the island's gates give it the synchronous reset and the hold term
# that host_enable's AO33 has:
#   next = core_released & (write_control ? request_data[1] : hold)
# with the OAI22 taking write_control, QN, !write_control and request_data[1]'s QN. For
# CONTROL reads, an inverter and an AO32 of the other registers' island, spare_csr_block_0,
# OR "read of CONTROL and the bit" into csr_rsp_data[1]'s next state. That island stands
# beside the AO332 that drives it; through spare_csr_block_1, 20 um further east, the detour
# cost the path 146 ps and setup failed. In the failure history one AND2 of the nearest
# island gates the decode of corrected events with QN, so a held line adds to no pending count.
# No cell is added, removed, resized or moved. Only the nets touched are routed again.
#
# The block's worst hold at FF is an input port path that the change does not touch,
# dfi_rd_data[572] into u_dfi_ingress.d0_data[572]. Sign-off counts port budgets from a
# register at the mean clock arrival, and with the new loads another register of nearly the
# same arrival at SS took that place, one that is clocked 0.4 ps earlier at FF, so the path
# read +3.4 ps where 1.3 read +3.8 ps. The DFI ingress island's spare buffer stands on that
# path's wire, between its input buffer and its flop, and now drives the flop.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_history_hold.rpt w]

proc note { text } {
  puts "History hold: $text"
  puts $::report $text
}

proc cell { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 190 "History hold: no cell $name"
  }
  return $inst
}

proc net { name } {
  set found [[ord::get_db_block] findNet $name]
  if { $found == "NULL" } {
    utl::error FLW 191 "History hold: no net $name"
  }
  return $found
}

# A net of the start database, checked against the cell and pin that drive it
proc driven_net { name driver pin } {
  set found [net $name]
  set output [$found getFirstOutput]
  if { $output == "NULL" || [string map {\\ {}} [[$output getInst] getName]] != $driver
       || [[$output getMTerm] getName] != $pin } {
    utl::error FLW 192 "History hold: net $name is not driven by $driver/$pin"
  }
  return $found
}

proc um { dbu } {
  return [format "%.3f" [expr { $dbu / 1000.0 }]]
}

# Start state of every cell, to prove at the end that none moved or changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Nets of the start design that the new logic reads
# Each is checked against its driver, so a different start database stops the stage.
set core_released [driven_net net8933 rebuffer8933 Y]
set write_control [driven_net _029979_ _069501_ Y]
set write_control_n [driven_net _029980_ _069502_ Y]
set data_bit_n [driven_net _014499_ {u_csr_block.request_data[1]$_DFFE_PP_} QN]
set read_request [driven_net net6355 rebuffer6355 Y]
set control_address [driven_net _029978_ _069500_ Y]
set hold_n [driven_net scan_chain_23_477 spare_csr_block_1_sdfh_r_16 QN]
set response_next [driven_net _058177_ _096140_ Y]
set event_counted [driven_net _023588_ _063353_ Y]
set port_data [driven_net net3209 input3209 Y]

# Spare cells, each checked free: output open, inputs on their own ties
set flop [cell spare_csr_block_1_sdfh_r_16]
set next_gate [cell spare_csr_block_1_and2_r_7]
set hold_gate [cell spare_csr_block_1_oai22_r_10]
set bit_gate [cell spare_csr_block_0_inv_r_0]
set read_gate [cell spare_csr_block_0_ao32_r_8]
set event_gate [cell spare_failure_history_2_and2_r_7]
set port_buffer [cell spare_dfi_ingress_0_buf_r_2]
set port_flop [cell {u_dfi_ingress.d0_data\[572\]$_DFFE_PP_}]
foreach inst [list $next_gate $hold_gate $bit_gate $read_gate $event_gate $port_buffer] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      utl::error FLW 193 "History hold: [$inst getName] drives [[$iterm getNet] getName], so it is not free"
    }
  }
}

# Start cells stay where they are while the router works.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# A spare input leaves its tie: the tie's net goes with its wire, and the tie stays placed.
# The tie is dont_touch like the gate, which bars taking its net, so that is cleared around it.
proc untie { inst pin } {
  set iterm [$inst findITerm $pin]
  set tie_net [$iterm getNet]
  if { $tie_net == "NULL" } {
    utl::error FLW 194 "History hold: [$inst getName]/$pin is not tied"
  }
  set tie_driver [$tie_net getFirstOutput]
  if { $tie_driver == "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]] } {
    utl::error FLW 195 "History hold: [$inst getName]/$pin is not on a tie cell"
  }
  set tie [$tie_driver getInst]
  note "[$inst getName]/$pin off its tie [$tie getName] (net [$tie_net getName], removed)"
  $tie setDoNotTouch 0
  $tie_net setDoNotTouch 0
  set wire [$tie_net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  odb::dbNet_destroy $tie_net
  $tie setDoNotTouch 1
  return $iterm
}

proc attach { inst pin target } {
  if { [$inst isDoNotTouch] } { $inst setDoNotTouch 0 }
  set iterm [$inst findITerm $pin]
  if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
    untie $inst $pin
  }
  $target setDoNotTouch 0
  $iterm connect $target
  lappend ::touched $target
}

proc new_net { name } {
  set created [odb::dbNet_create [ord::get_db_block] $name]
  $created setSigType SIGNAL
  return $created
}

set ::touched {}

# Register: next = core_released & (write_control ? request_data[1] : hold)
set hold_next [new_net history_hold_next]
set hold_kept [new_net history_hold_kept]
attach $flop D $hold_next
attach $next_gate A $core_released
attach $next_gate B $hold_kept
attach $next_gate Y $hold_next
attach $hold_gate A1 $write_control
attach $hold_gate A2 $hold_n
attach $hold_gate B1 $write_control_n
attach $hold_gate B2 $data_bit_n
attach $hold_gate Y $hold_kept

# Read-back: csr_rsp_data[1] takes "read of CONTROL and the bit" beside its old terms
set hold_bit [new_net history_hold_bit]
set response_terms [new_net history_hold_response_terms]
attach $bit_gate A $hold_n
attach $bit_gate Y $hold_bit
set old_driver [$response_next getFirstOutput]
$old_driver disconnect
$old_driver connect $response_terms
lappend ::touched $response_terms
attach $read_gate A1 $read_request
attach $read_gate A2 $control_address
attach $read_gate A3 $hold_bit
attach $read_gate B1 $response_terms
attach $read_gate B2 $response_terms
attach $read_gate Y $response_next

# Failure history: held lines count nowhere
set event_decoded [new_net history_hold_event_decoded]
set old_driver [$event_counted getFirstOutput]
$old_driver disconnect
$old_driver connect $event_decoded
lappend ::touched $event_decoded
attach $event_gate A $event_decoded
attach $event_gate B $hold_n
attach $event_gate Y $event_counted

# Hold of the worst port path: input buffer, spare buffer, flop
set port_delayed [new_net hold_fix_dfi_rd_data_572]
[$port_flop findITerm D] disconnect
attach $port_buffer A $port_data
attach $port_buffer Y $port_delayed
[$port_flop findITerm D] connect $port_delayed
lappend ::touched $port_delayed

# Wires of every touched net go, so that the router takes each whole.
set touched [lsort -unique $::touched]
foreach routed $touched {
  set wire [$routed getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  set pins [llength [$routed getITerms]]
  note "routed again: [$routed getName] ($pins pins)"
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_history_hold_drc.rpt -verbose 1
global_connect

# Start cells back to their own status
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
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
  if { [dict get $start_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]] } {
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
  utl::error FLW 196 "History hold: $changed cells were added, removed or changed"
}
note "cells: none added, removed, resized, moved or turned"

close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
