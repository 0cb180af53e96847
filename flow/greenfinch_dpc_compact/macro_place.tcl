# greenfinch_dpc macros as in release 1.0, then keep-outs along the partitions' pin fields

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir greenfinch_dpc macro_place.tcl]

# In the narrower spine the router ran out of room where the partitions' pin
# fields meet the cells beside them, and left shorts on M6 and M7 there. A
# soft blockage of 3.5 um beside each pin edge, of which the tap step's row
# cut takes the first 2 um, keeps global placement away from the pins, so
# their wires can spread out before they reach the logic.
set pin_keepout 3.5
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corrector"} continue
  set bbox [$inst getBBox]
  set bottom [expr {[$bbox yMin] / double($dbu)}]
  set top [expr {[$bbox yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {[$bbox xMax] / double($dbu)}]
    create_blockage -soft -region [list $edge $bottom [expr {$edge + $pin_keepout}] $top]
  } else {
    set edge [expr {[$bbox xMin] / double($dbu)}]
    create_blockage -soft -region [list [expr {$edge - $pin_keepout}] $bottom $edge $top]
  }
}
