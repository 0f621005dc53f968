# Swap flops for their scan twins

source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 130 "Port scan_en drives no net"
}

# Only DFFHQN and DFFLQN have twins (SDFH and SDFL, also QN only). First
# synchronizer stages stay plain flops and out of the chains.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive library] } {
    continue
  }
  if { [is_first_sync_stage $inst] } {
    lappend skipped [$inst getName]
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_$library"]
  if { $scan_master == "NULL" } {
    utl::error FLW 131 "No scan twin for $master_name"
  }

  # The database cannot swap masters with other pins, so the flop is rebuilt under its own name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Inferred clock gates come with SE tied low. They must pass the clock in shift,
# so SE moves to scan_en.
set clock_gates {}
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    lappend clock_gates $inst
  }
}
set gates 0
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  set tied [$test_enable getNet]
  if { $tied != "NULL" && [driving_port $tied] == "scan_en" } {
    continue
  }
  set driver [expr { $tied == "NULL" ? "NULL" : [net_driver $tied] }]
  if { $tied != "NULL" && ($driver == "NULL" || [is_port $driver]
       || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]) } {
    utl::error FLW 132 "Clock gate [$inst getName] has SE on net [$tied getName], neither scan_en nor a tie-low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if { $tied != "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied
  }
  incr gates
}

puts "Scan swap: $gates clock gates moved to scan_en"
puts "Scan swap: $swapped flops swapped, [llength $skipped] first synchronizer stages kept"
foreach name $skipped {
  puts "  kept $name"
}
