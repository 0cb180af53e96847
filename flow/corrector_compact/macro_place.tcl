# corrector SRAMs, turned on their side in the two west corners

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

# The partition is too low for the two 42 um macros stacked upright, so each
# lies on its side (42.0 x 16.72 um) with its pin edge facing the datapath in
# the middle of the partition: the history memory in the north west corner,
# pins down, the capture memory in the south west corner, pins up. Both sit
# flush with the core's edges, so nothing is left behind them. Corners go on
# the M4 and M5 track grid, where the rotated pins must land.
set sram_long 42.0
set sram_short 16.72
set grid [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set left [expr {ceil($core_left / $grid) * $grid}]
set low [expr {ceil($core_bottom / $grid) * $grid}]
set high [expr {floor(($core_top - $sram_short) / $grid) * $grid}]

# R90 turns the kit's west pin edge to the south, R270 to the north
place_macro -macro_name $history -location [list $left $high] -orientation R90
place_macro -macro_name $capture -location [list $left $low] -orientation R270
foreach name [list $capture $history] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out
# Each macro and 2 um beyond its pin edge take no standard cells, which keeps
# the pin channel free for the SRAM wiring.
set keepout 2.0
create_blockage -region [list $core_left [expr {$high - $keepout}] [expr {$left + $sram_long}] $core_top]
create_blockage -region [list $core_left $core_bottom [expr {$left + $sram_long}] [expr {$low + $sram_short + $keepout}]]
