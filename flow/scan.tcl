# Scan procedures for the flop swap and the chain stitch

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_port { object } {
  return [string match "*dbBTerm" $object]
}

proc is_flop { master } {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_buffer { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The port behind a net, through buffers only
proc driving_port { net } {
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    if { [is_port $driver] } {
      return [$driver getName]
    }
    set stage [$driver getInst]
    if { ![is_buffer [$stage getMaster]] || [regexp {^INV} [[$stage getMaster] getName]] } {
      return ""
    }
    set net [[$stage findITerm A] getNet]
  }
  return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port { inst } {
  set iterm [$inst findITerm CLK]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set driver [net_driver [$iterm getNet]]
    if { $driver == "NULL" } {
      return ""
    }
    if { [is_port $driver] } {
      return [$driver getName]
    }
    set stage [$driver getInst]
    set iterm [$stage findITerm CLK]
    if { $iterm == "NULL" && [is_buffer [$stage getMaster]] } {
      set iterm [$stage findITerm A]
    }
  }
  return ""
}

# A first synchronizer stage takes its D input, through buffers at most, from a flop
# of the other clock or from an asynchronous reset port, and drives nothing but the
# D input of the second stage. Crossing data registers with a synchronized enable
# fan out to logic, so they stay in the chains.
proc sync_source { inst } {
  set iterm [$inst findITerm D]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set driver [net_driver [$iterm getNet]]
    if { $driver == "NULL" } {
      return 0
    }
    if { [is_port $driver] } {
      return [expr { [$driver getName] in {rst_n ring_rst_n} }]
    }
    set stage [$driver getInst]
    if { [is_flop [$stage getMaster]] } {
      return [expr { [clock_port $stage] != [clock_port $inst] }]
    }
    if { ![is_buffer [$stage getMaster]] } {
      return 0
    }
    set iterm [$stage findITerm A]
  }
  return 0
}

proc drives_one_flop { inst } {
  set net [[$inst findITerm QN] getNet]
  while { $net != "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } {
      return 0
    }
    set load [lindex $loads 0]
    set stage [$load getInst]
    if { [is_flop [$stage getMaster]] } {
      return [expr { [[$load getMTerm] getName] == "D" }]
    }
    if { ![is_buffer [$stage getMaster]] } {
      return 0
    }
    set net [[$stage findITerm Y] getNet]
  }
  return 0
}

proc is_first_sync_stage { inst } {
  return [expr { [sync_source $inst] && [drives_one_flop $inst] }]
}
