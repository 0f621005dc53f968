# Scan chains re-ordered on the built tree (the specification's chain order)
#
# The chains were stitched by location before the tree existed, so a link whose capturing
# flop is clocked later than its launching flop needs hold buffers on the scan input. This
# stage keeps each chain in its band, at its length and on its location loop, and changes
# only links whose capture comes later than their launch by more than SCAN_LINK_ABSORB_PS
# at FF: it swaps a flop of such a link with one of the next SCAN_SWAP_WINDOW flops of its
# chain where that lowers the chain's excess arrival and adds at most SCAN_SWAP_WIRE_UM of
# link length. The scan input port counts as a launch at the mean register arrival and the
# scan output port as a capture at it, so that each chain's first flop is chosen from the
# early sinks and its last from those at or after the mean. The ring chain (31) stays as it
# is, on its own clock.

source [file join [file dirname [info script]] .. scan.tcl]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

# The flop whose QN reaches this scan input, through buffers only; "" for a port
proc scan_source { si } {
  set net [$si getNet]
  for { set step 0 } { $step < 20 } { incr step } {
    if { [llength [$net getBTerms]] > 0 } { return "" }
    set driver [scan_driver $net]
    if { $driver == "NULL" } { utl::error FLW 190 "Scan input of [[$si getInst] getName] has no driver" }
    set inst [$driver getInst]
    if { [regexp {^SDF} [[$inst getMaster] getName]] && [[$driver getMTerm] getName] == "QN" } { return $inst }
    if { ![is_buffer [$inst getMaster]] } {
      utl::error FLW 191 "Scan input of [[$si getInst] getName] is driven through [$inst getName], not a buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 192 "Scan input of [[$si getInst] getName]: no flop within 20 buffers"
}

proc scan_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc scan_distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  expr { (abs($ax - $bx) + abs($ay - $by)) / double($::scan_dbu) }
}

# Excess of one link: how much later than the launch the capture is clocked, beyond what
# a plain link absorbs
proc link_excess { launch capture } {
  expr { max(0.0, $capture - $launch - $::env(SCAN_LINK_ABSORB_PS)) }
}

# Cost of a chain position window: excess arrival and link length, with the ports at both ends
proc order_cost { order first last } {
  set cost 0.0
  set length 0.0
  for { set k [expr { max($first, 0) }] } { $k <= $last && $k < [llength $order] } { incr k } {
    set flop [lindex $order $k]
    set launch [expr { $k == 0 ? $::scan_port_time : [dict get $::scan_time [lindex $order $k-1]] }]
    set cost [expr { $cost + [link_excess $launch [dict get $::scan_time $flop]] }]
    if { $k > 0 } {
      set length [expr { $length + [scan_distance [dict get $::scan_place [lindex $order $k-1]] [dict get $::scan_place $flop]] }]
    }
  }
  if { $last >= [llength $order] - 1 } {
    set cost [expr { $cost + [link_excess [dict get $::scan_time [lindex $order end]] $::scan_port_time] }]
  }
  list $cost $length
}

set block [ord::get_db_block]
set ::scan_dbu [$block getDbUnitsPerMicron]

# Flops of each core chain in chain order, from the scan input port on
set chains [dict create]
set heads [dict create]
set next_of [dict create]
set first_of [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } { continue }
  set source [scan_source [$inst findITerm SI]]
  if { $source == "" } {
    dict set first_of [$inst getName] $inst
  } else {
    dict set next_of [$source getName] $inst
  }
}
set ::scan_time [dict create]
set ::scan_place [dict create]
set arrivals {}
set arrival_of [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set time [clock_pin_latency $pin fast]
  lappend arrivals $time
  dict set arrival_of [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $time
}
set ::scan_port_time [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

for { set chain 0 } { $chain < 31 } { incr chain } {
  # The first flop is the one whose scan input the port reaches.
  set start ""
  dict for { name inst } $first_of {
    set net [[$inst findITerm SI] getNet]
    for { set step 0 } { $step < 20 && [llength [$net getBTerms]] == 0 } { incr step } {
      set net [[[scan_driver $net] getInst] findITerm A]
      set net [$net getNet]
    }
    if { [[lindex [$net getBTerms] 0] getName] == "scan_in\[$chain\]" } { set start $inst }
  }
  if { $start == "" } { utl::error FLW 193 "Chain $chain: no flop behind scan_in\[$chain\]" }
  set order [list $start]
  while { [dict exists $next_of [[lindex $order end] getName]] } {
    lappend order [dict get $next_of [[lindex $order end] getName]]
    if { [llength $order] > 10000 } { utl::error FLW 194 "Chain $chain does not end" }
  }
  foreach inst $order {
    dict set ::scan_time $inst [dict get $arrival_of [$inst getName]]
    dict set ::scan_place $inst [scan_centre $inst]
  }
  dict set chains $chain $order
  dict set heads $chain [[$start findITerm SI] getNet]
}

# Swaps within the window
set window $::env(SCAN_SWAP_WINDOW)
set wire_limit $::env(SCAN_SWAP_WIRE_UM)
dict for { chain order } $chains {
  lassign [order_cost $order 0 [llength $order]] start_cost start_length
  set swaps 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    for { set i 0 } { $i < [llength $order] } { incr i } {
      set flop [lindex $order $i]
      set launch [expr { $i == 0 ? $::scan_port_time : [dict get $::scan_time [lindex $order $i-1]] }]
      set bad [expr { [link_excess $launch [dict get $::scan_time $flop]] > 0 }]
      if { $i == [llength $order] - 1 } {
        set bad [expr { $bad || [link_excess [dict get $::scan_time $flop] $::scan_port_time] > 0 }]
      }
      if { !$bad } { continue }
      set best ""
      for { set j [expr { max(0, $i - $window) }] } { $j <= $i + $window && $j < [llength $order] } { incr j } {
        if { $j == $i } { continue }
        set low [expr { min($i, $j) - 1 }]
        set high [expr { max($i, $j) + 1 }]
        lassign [order_cost $order $low $high] before_cost before_length
        set trial [lreplace [lreplace $order $i $i [lindex $order $j]] $j $j $flop]
        lassign [order_cost $trial $low $high] after_cost after_length
        if { $after_cost < $before_cost - 0.5 && $after_length - $before_length <= $wire_limit } {
          set gain [expr { $before_cost - $after_cost }]
          if { $best == "" || $gain > [lindex $best 0] } { set best [list $gain $j $trial] }
        }
      }
      if { $best != "" } {
        set order [lindex $best 2]
        incr swaps
      }
    }
  }
  lassign [order_cost $order 0 [llength $order]] end_cost end_length
  puts [format "Scan chain %2d: %4d flops, %3d swaps, excess %7.1f -> %7.1f ps, links %7.1f -> %7.1f um" \
    $chain [llength $order] $swaps $start_cost $end_cost $start_length $end_length]
  dict set chains $chain $order
}

# Stitch again in the new order: each scan input on its predecessor's QN net, the first on
# the net that the port reaches, and the port's output buffer on the last flop's QN net.
set removed 0
dict for { chain order } $chains {
  set head_net [dict get $heads $chain]
  set tail_buffer [$block findInst "scan_out_buffer_$chain"]
  if { $tail_buffer == "NULL" } { utl::error FLW 195 "No scan_out_buffer_$chain" }
  set old_nets {}
  foreach inst $order {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$tail_buffer findITerm A] disconnect
  [$tail_buffer findITerm A] connect $previous
  # Buffers that fed only scan inputs before and drive nothing now go.
  foreach net $old_nets {
    while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      set driver [scan_driver $net]
      if { $driver == "NULL" || ![is_buffer [[$driver getInst] getMaster]] } { break }
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
}
puts "Scan chains stitched again; $removed buffers that drove only old links removed"
