# Steps that the installed layout tool adds to OpenROAD's commands, from the file
# that LAYOUT_TOOL_STEPS names. A tool without a step skips it.

if { [info exists ::env(LAYOUT_TOOL_STEPS)] && $::env(LAYOUT_TOOL_STEPS) != "" } {
  source $::env(LAYOUT_TOOL_STEPS)
}

proc tool_step { name } {
  if { [info procs ::tool_$name] == "" } {
    puts "Tool step $name: not provided"
    return
  }
  ::tool_$name
}
