# greenfinch_dpc macros: eight partitions around the spine, register files at mid-spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set partition [[ord::get_db] findMaster corrector]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set channel [expr {($core_top - $core_bottom - 4 * $partition_height) / 3}]

# Partitions
# Row 0 is at the north end. u_corr(2R) takes the west column of row R and
# u_corr(2R+1) the east column, mirrored so its pin edge faces the spine too.
# place_macro moves each copy onto the grid where the M4 and M6 tracks meet
# (every 0.192 um), so rows are rounded down onto it first and the top row
# stays inside the core.
set track_grid 0.192
for {set phase 0} {$phase < 8} {incr phase} {
  set row [expr {$phase / 2}]
  set y [expr {$core_top - ($row + 1) * $partition_height - $row * $channel}]
  set y [expr {max(floor($y / $track_grid), ceil($core_bottom / $track_grid)) * $track_grid}]
  if {$phase % 2 == 0} {
    place_macro -macro_name u_corr$phase -location [list $core_left $y] -orientation R0
  } else {
    place_macro -macro_name u_corr$phase -location [list [expr {$core_right - $partition_width}] $y] -orientation MY
  }
  [$block findInst u_corr$phase] setPlacementStatus FIRM
}

# Register files
# Two back to back on each side of the spine's centre line, pins facing out
# to the engine logic, centred on the middle of the spine's height. The
# partitions' pin fields face spine logic, never a macro.
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend files [$inst getName]
  }
}
set files [lsort $files]
if {[llength $files] != 4} {
  error "macro_place: expected four register files, found $files"
}
set file_master [[ord::get_db] findMaster fakeregfile_128x64]
set file_width [expr {[$file_master getWidth] / double($dbu)}]
set file_height [expr {[$file_master getHeight] / double($dbu)}]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set gap 2.0

foreach name $files slot {0 1 2 3} {
  set upper [expr {$slot % 2}]
  set y [expr {$upper ? $centre_y + $gap / 2 : $centre_y - $gap / 2 - $file_height}]
  # Kit pins are on the west edge: R0 keeps them west, MY turns them east
  if {$slot < 2} {
    place_macro -macro_name $name -location [list [expr {$centre_x - $file_width}] $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $centre_x $y] -orientation MY
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out beside the register files' pin edges
# Their pins sit at the very edge, next to the ends of the M4 supply bars.
# With spine cells right up against that edge the router reached the pins
# only with M4 stubs that broke corner and end-of-line spacing to those
# bars, so 2 um beside each pin edge take no cells, as in the partition.
set keepout 2.0
foreach name $files slot {0 1 2 3} {
  set bbox [[$block findInst $name] getBBox]
  set bottom [expr {[$bbox yMin] / double($dbu)}]
  set top [expr {[$bbox yMax] / double($dbu)}]
  if {$slot < 2} {
    set edge [expr {[$bbox xMin] / double($dbu)}]
    create_blockage -region [list [expr {$edge - $keepout}] $bottom $edge $top]
  } else {
    set edge [expr {[$bbox xMax] / double($dbu)}]
    create_blockage -region [list $edge $bottom [expr {$edge + $keepout}] $top]
  }
}

