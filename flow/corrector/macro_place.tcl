# corrector SRAMs, stacked against the west edge with their pins facing east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 0.27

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

# Stack of 84 um centred on the core, on a row boundary
set sram_height 42.0
set sram_width 16.72
set stack_bottom [expr {$core_bottom + round(($core_top - $core_bottom - 2 * $sram_height) / 2 / $row_height) * $row_height}]

# MY turns the west-facing pin edge of the kit macro to the east
place_macro -macro_name $capture -location [list $core_left $stack_bottom] -orientation MY -exact
place_macro -macro_name $history -location [list $core_left [expr {$stack_bottom + $sram_height}]] -orientation MY -exact
foreach name [list $capture $history] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out
# The SRAM column and 2 um beside its pins take no standard cells. That keeps
# the pin channel free for the SRAM wiring and leaves no short row without a
# tap above or below the stack.
set keepout 2.0
create_blockage -region [list $core_left $core_bottom [expr {$core_left + $sram_width + $keepout}] $core_top]
