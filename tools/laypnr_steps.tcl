# laypnr's own layout steps, called by role from the flow's hooks

# Estimates foretell extraction from the platform's rules. set_wire_rc given later
# (the clock estimate on M5) still replaces the rules for its kind of wire.
proc tool_forecast_estimates { } {
  set_extraction_rules_file $::env(RCX_RULES)
}


# laypnr has no all_fanout or all_fanin; its get_fanout and get_fanin walk the same arcs.
proc tool_fanout_endpoints { ports } {
  get_fanout -from $ports -flat -endpoints_only
}

proc tool_fanin_startpoints { ports } {
  get_fanin -to $ports -flat -startpoints_only
}
