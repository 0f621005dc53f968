# Layout checks for the flow hooks, each stopping the run on a miss

proc check_constraints_match { sdc_file } {
  # Re-read the constraints with object queries that fail when nothing matches.
  # The canonical SDC of the database has already dropped such queries silently.
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::unmatched_check_$query
    proc ::$query { args } [string map [list QUERY $query] {
      set objects [::unmatched_check_QUERY {*}$args]
      if { $objects == {} && [lsearch -exact $args -quiet] < 0 } {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $objects
    }]
  }
  set ::unmatched_queries {}
  set status [catch { source $sdc_file } message]
  foreach query $queries {
    rename ::$query {}
    rename ::unmatched_check_$query ::$query
  }
  if { $status } {
    utl::error FLW 101 "Reading $sdc_file failed: $message"
  }
  foreach query $::unmatched_queries {
    puts "Constraint matches nothing: $query"
  }
  if { [llength $::unmatched_queries] > 0 } {
    utl::error FLW 102 "[llength $::unmatched_queries] constraint queries match nothing"
  }
}

proc check_endpoints { } {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set report [sta::redirect_string_end]
  puts $report
  if { [regexp -line {^(Warning|Error)} $report] } {
    utl::error FLW 103 "Timing setup is incomplete (unconstrained endpoints, unclocked registers or loops)"
  }
}

proc check_supply { } {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $open 0 19] {
    puts "Supply pin without a net: $pin"
  }
  if { [llength $open] > 0 } {
    utl::error FLW 104 "[llength $open] supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if { ![$inst isFixed] } {
      puts "Macro $name is not fixed"
      incr faults
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "Macro $name lies outside the core"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        puts "Macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if { $faults > 0 } {
    utl::error FLW 105 "$faults macro placement faults"
  }
}
