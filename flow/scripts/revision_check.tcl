# Revision ties after legalization: each must stay beside its spare
# cluster's TIEHI and TIELO, or a metal-only revision has no tie to reach

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REVISION_REACH: farthest (um) from a revision tie to either spare tie
set reach [expr {[info exists ::env(REVISION_REACH)] ? $::env(REVISION_REACH) : 5.0}]
set pattern [expr {[info exists ::env(REVISION_TIES)] ? $::env(REVISION_TIES) : "*u_revision.u_minor_*"}]
set cluster [odb::dbStringProperty_find $block revision_cluster]
if {$cluster eq "NULL"} {
  error "revision_check: the block names no spare cluster for the revision ties"
}
set tie_hi [$block findInst [$cluster getValue]]
set tie_lo [$block findInst [string map {spare_tie_hi_ spare_tie_lo_} [$cluster getValue]]]
if {$tie_hi eq "NULL" || $tie_lo eq "NULL"} {
  error "revision_check: the ties of cluster [$cluster getValue] are missing"
}

set checked 0
set failures {}
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach spare [list $tie_hi $tie_lo] {
    set other [$spare getBBox]
    set distance [expr {double(abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])) / $dbu}]
    puts "revision_check: [$inst getName] [format %.2f $distance] um from [$spare getName]"
    if {$distance > $reach} {
      lappend failures "[$inst getName] is [format %.2f $distance] um from [$spare getName]"
    }
  }
  incr checked
}
if {$checked != 4} {
  lappend failures "$checked revision ties, not 4"
}
if {[llength $failures]} {
  error "revision_check: [join $failures {; }]"
}
