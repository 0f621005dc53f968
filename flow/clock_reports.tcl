# Clock tree and slack reports for the stage logs

# Latency of the rising clk edge at a clock pin, midway between early and late
proc clock_pin_latency { pin corner } {
  set text [sta::redirect_string_begin]
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

# Clock pins of the SRAM macros, whose LEF marks them as plain signals
proc macro_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
        lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Spread of the tree over every flop and macro clock pin of clk, which is the
# specification's skew figure, beside the tool's own path-based reports.
proc report_clock_tree { title } {
  puts "Clock tree $title"
  foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }
  set flops_pins [all_registers -clock clk -edge_triggered -clock_pins]
  set macros_pins [get_pins [macro_clock_pins]]
  foreach corner {slow fast} {
    foreach group {flops macros} {
      set $group {}
      foreach pin [set ${group}_pins] {
        set text [sta::redirect_string_begin]
        report_arrival -scene $corner -digits 3 $pin
        set text [sta::redirect_string_end]
        if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
          lappend $group [list $early $late]
        }
      }
    }
    if { [llength $flops] == 0 } {
      puts "clk at $corner: no propagated latency"
      continue
    }
    set middles [lmap pair $flops { expr { ([lindex $pair 0] + [lindex $pair 1]) / 2 } }]
    set all [concat $flops $macros]
    set earliest [tcl::mathfunc::min {*}[lmap pair $all { lindex $pair 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap pair $all { lindex $pair 1 }]]
    set macro_middles [lmap pair $macros { expr { ([lindex $pair 0] + [lindex $pair 1]) / 2 } }]
    set all_middles [concat $middles $macro_middles]
    puts [format "clk at %s: %d flop pins, mean %.1f, min %.1f, max %.1f (midway between early and late)" \
      $corner [llength $flops] [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }] \
      [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
    if { [llength $macros] > 0 } {
      puts [format "clk at %s: %d macro pins, min %.1f, max %.1f" $corner [llength $macros] \
        [tcl::mathfunc::min {*}$macro_middles] [tcl::mathfunc::max {*}$macro_middles]]
    }
    puts [format "clk at %s: skew over flops and macro pins %.1f (derated %.1f), insertion %.1f (derated %.1f)" \
      $corner [expr { [tcl::mathfunc::max {*}$all_middles] - [tcl::mathfunc::min {*}$all_middles] }] \
      [expr { $latest - $earliest }] [tcl::mathfunc::max {*}$all_middles] $latest]
  }
}

# Each macro clock pin against the registers of its own wrapper, at SS
proc report_macro_balance { } {
  set registers [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] { get_full_name $pin }]
  foreach pin [macro_clock_pins] {
    set wrapper [string range $pin 0 [string last . $pin]]
    set times {}
    foreach register $registers {
      if { [string first $wrapper $register] == 0 } {
        lappend times [clock_pin_latency [get_pins $register] slow]
      }
    }
    set latency [clock_pin_latency [get_pins $pin] slow]
    if { [llength $times] == 0 || $latency == "" } {
      puts "Macro clock $pin: no latency or no wrapper registers"
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    puts [format "Macro clock %-46s %6.1f ps, wrapper registers %6.1f ps (%d), offset %+5.1f ps" \
      $pin $latency $mean [llength $times] [expr { $latency - $mean }]]
  }
}

proc report_corner_slack { } {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      puts [format "%s at %s: worst slack %.1f ps, total negative slack %.1f ps" $name $corner \
        [expr { [sta::worst_slack_scene $scene $side] * 1e12 }] \
        [expr { [sta::total_negative_slack_scene_cmd $scene $side] * 1e12 }]]
    }
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
}
