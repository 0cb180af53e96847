# Revision tie cells beside a spare cluster's ties
# A metal-only revision moves a bit of INFO's version field by rewiring its
# net from the bit's own tie cell to a spare tie of the other kind. The four
# revision ties are therefore put next to the spare cluster nearest to the
# read logic that they feed, in a row beside that cluster's TIEHI, before
# detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REVISION_TIES: pattern of the revision tie cells' instance names
set pattern [expr {[info exists ::env(REVISION_TIES)] ? $::env(REVISION_TIES) : "*u_revision.u_minor_*"}]
set ties {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] != 4} {
  error "revision_place: [llength $ties] cells match $pattern, not 4"
}

# Centre of the loads
set sum_x 0
set sum_y 0
set loads 0
foreach tie $ties {
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $tie} {
        continue
      }
      set box [[$load getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
}
if {!$loads} {
  error "revision_place: the revision ties drive nothing"
}
set load_x [expr {$sum_x / $loads}]
set load_y [expr {$sum_y / $loads}]

# Nearest spare cluster, by its TIEHI
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match spare_tie_hi_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $load_x) + abs([$box yMin] - $load_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "revision_place: no spare TIEHI to put the revision ties beside"
}

# A row of their own beside the cluster
# The cluster fills rows 0, +1, -1, +2 and so on around its point, so the
# ties take the first row above its top line (or below its bottom one),
# centred on the point and clear of taps and other fixed cells. They are
# held FIRM at once, so that legalization moves the logic around them.
set cluster_id [string range [$best getName] [string length spare_tie_hi_] end]
set lowest ""
set highest ""
set centre_x 0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ne "spare_tie_lo_$cluster_id" && $name ne "spare_tie_hi_$cluster_id" && ![string match spare_${cluster_id}_* $name]} {
    continue
  }
  set box [$inst getBBox]
  if {$lowest eq "" || [$box yMin] < $lowest} {
    set lowest [$box yMin]
  }
  if {$highest eq "" || [$box yMin] > $highest} {
    set highest [$box yMin]
  }
  incr centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr count
}
set centre_x [expr {$centre_x / $count}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set width 0
foreach tie $ties {
  incr width [[$tie getMaster] getWidth]
}

proc revision_row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return ""
}

proc revision_span_free {block y left right} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $right && [$box xMax] > $left} {
      return 0
    }
  }
  return 1
}

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set placed 0
foreach y [list [expr {$highest + $row_height}] [expr {$lowest - $row_height}]] {
  set row [revision_row_at $block $y]
  if {$row eq ""} {
    continue
  }
  set row_box [$row getBBox]
  set start [expr {round(($centre_x - $width / 2.0) / $site_width) * $site_width}]
  for {set step 0} {$step < 400 && !$placed} {incr step} {
    set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
      continue
    }
    if {[revision_span_free $block $y $left [expr {$left + $width}]]} {
      set x $left
      foreach tie [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties] {
        $tie setOrient [$row getOrient]
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        incr x [[$tie getMaster] getWidth]
      }
      set placed 1
    }
  }
  if {$placed} {
    break
  }
}
if {!$placed} {
  error "revision_place: no free row beside spare cluster $cluster_id"
}
odb::dbStringProperty_create $block revision_cluster [$best getName]
puts "revision_place: 4 ties beside [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from their loads' centre"
