# corrector SRAMs, upright and back to back against the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set history [lsearch -all -inline $srams *hist*]
set capture [lsearch -all -inline $srams *capture*]
if {[llength $srams] != 2 || [llength $history] != 1 || [llength $capture] != 1} {
  error "macro_place: expected one history and one capture SRAM, found $srams"
}

# The partition is too low for the two 42 um macros stacked. Turned on their
# side, their M4 bars and pins would run across M4's only direction, which
# the deck refuses, so they stay upright and stand back to back, flush with
# the south edge: the capture memory with its pins turned west, the history
# memory with its pins turned east, toward the pin field. Nothing is left
# between or behind them. The capture memory's pins face a bay 16 um wide
# that opens north onto the datapath, wide enough that its rows keep their
# taps beside the tap step's 2 um cut. Corners go on the M4 track grid, where
# the pins are.
set sram_height 42.0
set sram_width 16.72
set bay 16.0
set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set left [expr {round(($core_left + $bay) / $pitch) * $pitch}]
set low [expr {ceil($core_bottom / $pitch) * $pitch}]

# R0 keeps the kit's west pin edge west, MY turns it east
place_macro -macro_name $capture -location [list $left $low] -orientation R0 -exact
place_macro -macro_name $history -location [list [expr {$left + $sram_width}] $low] -orientation MY -exact
foreach name [list $capture $history] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out
# The pair and 2 um beside each pin edge take no standard cells, which keeps
# the pin channels free for the SRAM wiring.
set keepout 2.0
create_blockage -region [list [expr {$left - $keepout}] $core_bottom [expr {$left + 2 * $sram_width + $keepout}] [expr {$low + $sram_height}]]
