# After detailed placement: the spares held in place, the revision ties
# beside their cluster, then reports
set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $flow_scripts spares_hold.tcl]
source [file join $flow_scripts revision_check.tcl]
source [file join $flow_scripts report_placement.tcl]
