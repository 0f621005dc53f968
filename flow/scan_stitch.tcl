# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]

# Flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  switch [clock_port $inst] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 140 "Scan flop [$inst getName] has no clock from clk or ring_clk" }
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A chain leaves its scan_in pin on the west edge, runs east along the lower half
# of its band and comes back west along the upper half to its scan_out pin.
proc loop_order { flops } {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set half [expr { [llength $placed] / 2 }]
  set outward [lsort -integer -index 1 [lrange $placed 0 [expr { $half - 1 }]]]
  set back [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  return [lmap entry [concat $outward $back] { lindex $entry 0 }]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 141 "No port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch { chain flops } {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]"]
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
    }
    set previous [$output getNet]
    incr index
  }

  # The RTL ties scan_out low. Once the port is taken from its tie cell, the tie
  # and any port buffers behind it drive nothing and are removed.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set net [$out getNet]
  if { $net != "NULL" } {
    $out disconnect
  }
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if { [regexp {^TIE} $master] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      break
    }
    if { ![is_buffer [$driver getMaster]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }

  # The last flop's QN also feeds logic, so the port gets a buffer of its own, placed
  # at the port's edge for the legalizer to settle.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $out connect $port_net
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  set pin_box [[lindex [$out getBPins] 0] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr { [$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height }]
  $buffer setLocation [$core xMin] [expr { max([$core yMin], $y) }]
  $buffer setPlacementStatus PLACED
}

# Core flops: chains 0 to 30 in bands of equal count, lowest band on scan_in[0]
set core_chains 31
set by_height [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 1] }]]
set total [llength $by_height]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $total / $core_chains }]
  set last [expr { ($chain + 1) * $total / $core_chains - 1 }]
  set band [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
  stitch $chain [loop_order $band]
  puts "Scan chain $chain: [llength $band] core flops"
}

# Ring flops: chain 31 alone, so no chain crosses between the clocks
stitch 31 [loop_order $ring_flops]
puts "Scan chain 31: [llength $ring_flops] ring flops"

check_endpoints
