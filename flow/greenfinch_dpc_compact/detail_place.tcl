# After detailed placement: reports, then the spares held in place
set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $flow_scripts spares_hold.tcl]
source [file join $flow_scripts report_placement.tcl]
