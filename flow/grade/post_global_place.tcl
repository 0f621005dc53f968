# Spare islands first, so that the chain stitch takes the spare flops
source [file join [file dirname [info script]] .. spares.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
