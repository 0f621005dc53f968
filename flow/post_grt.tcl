# Timing and the clock tree on global routes

source [file join [file dirname [info script]] clock_reports.tcl]

report_clock_tree "on global routes"
report_corner_slack
