# Repair margin of the grade, then the estimates and capacities of release 1.0
set ::env(SETUP_SLACK_MARGIN) $::env(GRADE_SETUP_SLACK_MARGIN)

source [file join [file dirname [info script]] .. pre_grt.tcl]
