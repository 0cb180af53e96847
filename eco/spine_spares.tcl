# Release 2.1, third attempt: spare logic of the spine beside the stations
# that register the corrected codes (stage U in the row stations, stage S in
# the south port). A fix there needs, for each of the eight lanes, a test of
# 13 register outputs and a gate into bit 0: twelve two-input gates at
# least, since every spare logic cell combines two signals.

read_db $::env(SPINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stations: the registers of both stages
set places {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(row\d|south)\.(ret|out)_code} [$inst getName]]} {
    set box [$inst getBBox]
    lappend places [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
if {[llength $places] == 0} {
  error "spine spares: no station register found"
}
set xs [lmap place $places {lindex $place 0}]
set ys [lmap place $places {lindex $place 1}]
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
puts [format "stations: %d registers in x %.1f to %.1f, y %.1f to %.1f um" [llength $places] $x0 $x1 $y0 $y1]

# Spare logic by reach from the stations' box
set reaches {50 100 200 1000}
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(NAND2|NOR2|AO22|AOI21)x} $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  foreach reach $reaches {
    if {$dx + $dy <= $reach} {
      dict incr counts $reach
    }
  }
}
set needed [expr {8 * 12}]
foreach reach $reaches {
  set found [expr {[dict exists $counts $reach] ? [dict get $counts $reach] : 0}]
  puts [format "spare logic gates within %4d um: %3d of %d needed" $reach $found $needed]
}
