# Spare cells held where detailed placement put them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE_MOVE_MAX: farthest (um) that legalization may take a spare from the
# place that the spare script gave it
set move_max [expr {([info exists ::env(SPARE_MOVE_MAX)] ? $::env(SPARE_MOVE_MAX) : 5.0) * $dbu}]

set expected [odb::dbIntProperty_find $block spare_cells]
if {$expected eq "NULL"} {
  error "spares_hold: the block has no spare cells"
}
set expected [$expected getValue]

set held 0
set farthest 0.0
set failures {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set target_x [odb::dbIntProperty_find $inst spare_x]
  set target_y [odb::dbIntProperty_find $inst spare_y]
  if {$target_x eq "NULL" || $target_y eq "NULL"} {
    lappend failures "[$inst getName] has no place of its own"
    continue
  }
  if {![$inst isPlaced]} {
    lappend failures "[$inst getName] is not placed"
    continue
  }
  lassign [$inst getLocation] x y
  set moved [expr {hypot($x - [$target_x getValue], $y - [$target_y getValue])}]
  set farthest [expr {max($farthest, $moved)}]
  if {$moved > $move_max} {
    lappend failures [format "%s moved %.2f um" [$inst getName] [expr {$moved / $dbu}]]
  }
  $inst setPlacementStatus FIRM
  incr held
}

if {$held != $expected} {
  lappend failures "$held spare and tie cells of $expected are left"
}
if {[llength $failures]} {
  error "spares_hold: [join $failures {; }]"
}
utl::report [format "Spares: %d cells held FIRM, farthest move %.2f um" $held [expr {$farthest / $dbu}]]
