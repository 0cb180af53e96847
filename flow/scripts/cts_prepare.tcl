# Before the clock tree: clock wire values, SRAM clock pins taken off

# The platform estimates clock wires at the M2 average (51 ohm/um). The tree
# is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins come off the clock net here and go
# back onto the register tree once it is built. Hardened partitions keep
# theirs, and the tree balances them by their models' insertion delay.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
