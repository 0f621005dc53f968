source [file join [file dirname [info script]] checks.tcl]

# Legality and supplies of the placed design
check_placement -verbose
check_macros
global_connect
check_supply
check_endpoints

# Placed timing; setup is worst at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_design_area
