# Clock tree and slack on extracted parasitics

source [file join [file dirname [info script]] clock_reports.tcl]

report_clock_tree "on extracted parasitics"
report_macro_balance
report_corner_slack
