# laypnr's own layout steps, called by role from the flow's hooks

# Estimates foretell extraction from the platform's rules. set_wire_rc given later
# (the clock estimate on M5) still replaces the rules for its kind of wire.
proc tool_forecast_estimates { } {
  set_extraction_rules_file $::env(RCX_RULES)
}

