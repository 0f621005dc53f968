source [file join [file dirname [info script]] checks.tcl]

check_macros
check_supply
