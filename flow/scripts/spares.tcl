# Spare cells on a grid of clusters, after the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Settings
# SPARE_SHARE: spares per own cell of the level
# SPARE_CLUSTER: masters of one cluster, dealt out to the grid points in
#   this order, so a point that gets part of a cluster still gets a mix
# SPARE_TIE_LO: tie cell that holds every spare input low, one per cluster
# SPARE_TIE_HI: tie cell with its output open, one per cluster, a constant
#   one for the ECO that uses the spares
# SPARE_PITCH_MAX: widest grid pitch (um)
# SPARE_REACH: farthest (um) that a free spot may lie from its nearest point;
#   18 um leaves room for the spread of a cluster within a 20 um goal
set settings [dict create \
  SPARE_SHARE 0.01 \
  SPARE_CLUSTER {
    SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L
    BUFx2_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  } \
  SPARE_TIE_LO TIELOx1_ASAP7_75t_L \
  SPARE_TIE_HI TIEHIx1_ASAP7_75t_L \
  SPARE_PITCH_MAX 25.0 \
  SPARE_REACH 18.0]
foreach name [dict keys $settings] {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
}
set cluster [dict get $settings SPARE_CLUSTER]
set tie_lo [$db findMaster [dict get $settings SPARE_TIE_LO]]
set tie_hi [$db findMaster [dict get $settings SPARE_TIE_HI]]
foreach master [concat $cluster [dict get $settings SPARE_TIE_LO] [dict get $settings SPARE_TIE_HI]] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
}

# Own cells of the level
# Taps, ties, fill, register files and partitions don't count.
set own_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the block already has spare cells ([$inst getName])"
  }
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr own_cells
  }
}
set required [expr {int(ceil([dict get $settings SPARE_SHARE] * $own_cells))}]

# Cluster footprint
# A cluster is laid out in rows of at most 3 um, around its grid point.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
foreach master [concat $cluster [dict get $settings SPARE_TIE_LO] [dict get $settings SPARE_TIE_HI]] {
  incr cluster_width [[$db findMaster $master] getWidth]
}
set line_width [expr {3 * $dbu}]
set lines [expr {int(ceil(double($cluster_width) / $line_width)) + 1}]
set half_width [expr {$line_width / 2 + $dbu}]
set half_height [expr {$lines * $row_height + $dbu}]

# Obstacles: macros and hard placement blockages
# Macro halos and soft blockages are left out. Placement puts cells inside
# them, and at the top the register files' and partitions' halos covered the
# spine beside the register files and the channels, whose cells were then up
# to 88 um from a spare. The rows, which the tap step cuts 2 um clear of
# every macro, keep the spares off the macros' edges.
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row segments by height
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set core [$block getCoreArea]

# Footprint test
# A cluster's footprint at (x, y) is free when its lines lie in the rows and
# it stays 1 um clear of every obstacle. Returns the point, moved off an obstacle by at most
# reach, or nothing.
proc spare_spot {x y reach area} {
  dict with area {}
  set candidates [list [list 0 $x $y]]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x + $half_width && $bx1 > $x - $half_width && $by0 < $y + $half_height && $by1 > $y - $half_height} {
      set left [expr {int(floor(double($bx0 - $half_width) / $site_width)) * $site_width}]
      set right [expr {int(ceil(double($bx1 + $half_width) / $site_width)) * $site_width}]
      set down [expr {$row_base + int(floor(double($by0 - $half_height - $row_base) / $row_height)) * $row_height}]
      set up [expr {$row_base + int(ceil(double($by1 + $half_height - $row_base) / $row_height)) * $row_height}]
      lappend candidates [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $down}] $x $down] [list [expr {$up - $y}] $x $up]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate shift cx cy
    if {$shift > $reach} {
      break
    }
    set free 1
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $cx + $half_width && $bx1 > $cx - $half_width && $by0 < $cy + $half_height && $by1 > $cy - $half_height} {
        set free 0
        break
      }
    }
    for {set row_y [expr {$cy - $lines * $row_height}]} {$free && $row_y <= $cy + $lines * $row_height} {incr row_y $row_height} {
      set free 0
      if {[dict exists $rows $row_y]} {
        foreach segment [dict get $rows $row_y] {
          if {[lindex $segment 0] <= $cx - $line_width / 2 && [lindex $segment 1] >= $cx + $line_width / 2} {
            set free 1
          }
        }
      }
    }
    if {$free} {
      return [list $cx $cy]
    }
  }
  return {}
}

# Grid
# The pitch starts at its limit and shrinks until the free points can take
# the required count in whole clusters. A point on a macro or blockage moves
# off it by up to half a pitch, so cells along its edge keep a spare near
# them, or is dropped.
set area [dict create obstacles $obstacles rows $rows half_width $half_width half_height $half_height \
  line_width $line_width lines $lines row_height $row_height row_base [$core yMin] site_width $site_width]
set wanted [expr {int(ceil(double($required) / [llength $cluster]))}]
set pitch [expr {[dict get $settings SPARE_PITCH_MAX] * $dbu}]
set points {}
while {[llength $points] < $wanted} {
  if {$pitch < 4 * $half_width} {
    error "spares: $wanted clusters for $required spares don't fit in the free area"
  }
  set points {}
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set tiers [expr {int(ceil(double([$core dy]) / $pitch))}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($tiers - 1) * $pitch) / 2.0}]
  for {set j 0} {$j < $tiers} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {round(($x_start + $i * $pitch) / $site_width) * $site_width}]
      set y [expr {[$core yMin] + round(($y_start + $j * $pitch - [$core yMin]) / $row_height) * $row_height}]
      set spot [spare_spot $x $y [expr {$pitch / 2}] $area]
      if {[llength $spot] && $spot ni $points} {
        lappend points $spot
      }
    }
  }
  if {[llength $points] < $wanted} {
    set pitch [expr {$pitch * 0.97}]
  }
}

# Gaps left by obstacles
# Points moved off a macro can leave a free spot beside it far from all of
# them. Free spots are sampled every 2 um, and the first one beyond reach
# gets a point of its own until none is left.
set reach [expr {[dict get $settings SPARE_REACH] * $dbu}]
set step [expr {2 * $dbu}]
set grid_points [llength $points]
set stranded 0
for {set sample_y [expr {[$core yMin] + $step / 2}]} {$sample_y < [$core yMax]} {incr sample_y $step} {
  set row_y [expr {[$core yMin] + ($sample_y - [$core yMin]) / $row_height * $row_height}]
  for {set sample_x [expr {[$core xMin] + $step / 2}]} {$sample_x < [$core xMax]} {incr sample_x $step} {
    set free 0
    if {[dict exists $rows $row_y]} {
      foreach segment [dict get $rows $row_y] {
        if {[lindex $segment 0] <= $sample_x && [lindex $segment 1] >= $sample_x} {
          set free 1
        }
      }
    }
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$free && $bx0 <= $sample_x && $bx1 >= $sample_x && $by0 <= $sample_y && $by1 >= $sample_y} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set covered 0
    foreach point $points {
      if {hypot([lindex $point 0] - $sample_x, [lindex $point 1] - $sample_y) <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set spot [spare_spot [expr {$sample_x / $site_width * $site_width}] $row_y [expr {$reach / 4}] $area]
    if {[llength $spot]} {
      lappend points $spot
    } else {
      incr stranded
    }
  }
}
if {$stranded} {
  utl::warn FLW 901 "Spares: $stranded free spots of 2 um have no spare within [dict get $settings SPARE_REACH] um"
}

# Spares and ties of each point
# Point k takes its own stretch of the repeated cluster list. Every input
# goes to the point's tie-low net and every output stays open. Gates and
# ties are dont_touch so repair leaves them alone; flops are not, because a
# dont_touch flop stops the clock tree builder.
set point_count [llength $points]
set by_master {}
set spares 0
set ties 0
for {set k 0} {$k < $point_count} {incr k} {
  lassign [lindex $points $k] x y
  set first [expr {$k * $required / $point_count}]
  set last [expr {($k + 1) * $required / $point_count}]

  set net [odb::dbNet_create $block spare_low_$k]
  $net setSigType SIGNAL

  set members {}
  set tie [odb::dbInst_create $block $tie_lo spare_tie_lo_$k]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend members $tie
  lappend members [odb::dbInst_create $block $tie_hi spare_tie_hi_$k]
  incr ties 2

  for {set index $first} {$index < $last} {incr index} {
    set master [lindex $cluster [expr {$index % [llength $cluster]}]]
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${k}_[expr {$index - $first}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    if {![string match SDF* $master]} {
      $inst setDoNotTouch 1
    }
    dict incr by_master $master
    lappend members $inst
    incr spares
  }
  foreach inst $members {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1

  # Cells around the point
  # Lines fill in the order 0, +1, -1, +2, ... rows from the point's row,
  # each centred on the point, so legalization moves them little.
  set line 0
  set used 0
  set line_members [dict create]
  set line_widths [dict create]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$used + $width > $line_width} {
      set line [expr {$line <= 0 ? 1 - $line : -$line}]
      set used 0
    }
    dict lappend line_members $line [list $inst $used]
    incr used $width
    dict set line_widths $line $used
  }
  dict for {line entries} $line_members {
    set row_y [expr {$y + $line * $row_height}]
    set orient [lindex [dict get $rows $row_y] 0 2]
    set left [expr {round(($x - [dict get $line_widths $line] / 2.0) / $site_width) * $site_width}]
    foreach entry $entries {
      lassign $entry inst offset
      $inst setOrient $orient
      $inst setLocation [expr {$left + $offset}] $row_y
      $inst setPlacementStatus PLACED
      odb::dbIntProperty_create $inst spare_x [expr {$left + $offset}]
      odb::dbIntProperty_create $inst spare_y $row_y
    }
  }
}
odb::dbIntProperty_create $block spare_cells [expr {$spares + $ties}]

if {$spares != $required} {
  error "spares: placed $spares of $required spare cells"
}

global_connect

set mix {}
foreach master [lsort [dict keys $by_master]] {
  lappend mix "$master [dict get $by_master $master]"
}
utl::report [format "Spares: %d clusters (%d on the grid) at %.1f um pitch, %d spares (%.2f%% of %d cells) and %d ties: %s" \
  $point_count $grid_points [expr {$pitch / double($dbu)}] $spares [expr {100.0 * $spares / $own_cells}] $own_cells $ties \
  [join $mix ", "]]
