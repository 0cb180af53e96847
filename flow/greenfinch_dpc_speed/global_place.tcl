# After global placement: scan chains, the spares, then the revision ties
set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $flow_scripts scan_stitch_balanced.tcl]
source [file join $flow_scripts spares.tcl]
source [file join $flow_scripts revision_place.tcl]
