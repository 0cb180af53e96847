# corrector SRAMs, stacked against the west edge with their pins facing east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The history memory takes the north slot beside the window pins, the
# capture memory the south slot beside the corrected code.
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

# Stack of 84 um centred on the core. Both macros sit on the M4 track grid,
# where their pins are, so their corners are snapped to the M4 pitch and not
# to the rows, which the keep-out below cuts anyway. About 1 um between the
# two macros keeps the history memory's lowest pins clear of the capture
# memory's M4 obstruction, which the router broke once at zero gap.
set sram_height 42.0
set sram_width 16.72
set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set gap [expr {20 * $pitch}]
set stack_bottom [expr {round(($core_bottom + ($core_top - $core_bottom - 2 * $sram_height - $gap) / 2) / $pitch) * $pitch}]

# MY turns the west-facing pin edge of the kit macro to the east
place_macro -macro_name $capture -location [list $core_left $stack_bottom] -orientation MY -exact
place_macro -macro_name $history -location [list $core_left [expr {$stack_bottom + $sram_height + $gap}]] -orientation MY -exact
foreach name [list $capture $history] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out
# The SRAM column and 2 um beside its pins take no standard cells. That keeps
# the pin channel free for the SRAM wiring and leaves no short row without a
# tap above or below the stack.
set keepout 2.0
create_blockage -region [list $core_left $core_bottom [expr {$core_left + $sram_width + $keepout}] $core_top]
