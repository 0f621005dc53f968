# Clock sinks of clk by class, found by timing queries on the loaded design
#
# inputs   edge-triggered registers that capture from a host, DFI or scan input port
# outputs  edge-triggered registers that launch to a host, DFI or scan output port
# macros   SRAM clock pins (each the only load of its wrapper's clock gate)
# Each class is a list of clock pins. A register that both captures from and launches to
# ports stays with the rest, since no one offset serves both of its port paths.

source [file join [file dirname [info script]] .. tool_steps.tcl]
source [file join [file dirname [info script]] .. clock_reports.tcl]

# Fan-out and fan-in searches, by the layout tool's own step where it has one
proc fanout_endpoints { ports } {
  if { [info procs ::tool_fanout_endpoints] != "" } { return [::tool_fanout_endpoints $ports] }
  all_fanout -from $ports -flat -endpoints_only
}

proc fanin_startpoints { ports } {
  if { [info procs ::tool_fanin_startpoints] != "" } { return [::tool_fanin_startpoints $ports] }
  all_fanin -to $ports -flat -startpoints_only
}

proc port_matches { port patterns } {
  set name [get_full_name $port]
  foreach pattern $patterns {
    if { [string match $pattern $name] } { return 1 }
  }
  return 0
}

# Data ports of the core clock. scan_en, the resets and the ring's ports are left out, and so
# are the two ready inputs, which reach the output registers through their enables.
proc core_data_ports { direction } {
  set patterns [expr { $direction == "input" ?
    {host_req_* dfi_rd_* scan_in*} :
    {host_req_ready host_rsp_* dfi_req_* scan_out*} }]
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    if { [port_matches $port $patterns] && ![string match {scan_*\[31\]} [get_full_name $port]] } {
      lappend ports $port
    }
  }
  return $ports
}

proc sink_classes { } {
  set registers [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found [dict create inputs [dict create] outputs [dict create]]
  foreach pin [fanout_endpoints [core_data_ports input]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $registers $cell] } { dict set found inputs $cell 1 }
  }
  foreach pin [fanin_startpoints [core_data_ports output]] {
    if { [is_port $pin] } { continue }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $registers $cell] } { dict set found outputs $cell 1 }
  }
  set classes [dict create inputs {} outputs {} both {} macros [macro_clock_pins]]
  foreach class {inputs outputs} other {outputs inputs} {
    foreach cell [dict keys [dict get $found $class]] {
      set pin [dict get $registers $cell]
      if { [dict exists [dict get $found $other] $cell] } {
        if { $class == "inputs" } { dict lappend classes both $pin }
        continue
      }
      dict lappend classes $class $pin
    }
  }
  return $classes
}

proc is_port { pin } {
  expr { [get_ports -quiet [get_full_name $pin]] != "" && [get_pins -quiet [get_full_name $pin]] == "" }
}
