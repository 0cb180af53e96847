# Before the clock tree, for SRAMs that have clock gates of their own
source [file join [file dirname [info script]] cts_prepare.tcl]

# A gate whose clock reaches only SRAMs would be left with no sink once
# their pins are held back, and the repair would find no leaf on its net.
# Such a gate takes the SRAMs' place instead: its clock pin is held back
# until the tree is built (cts_repair_gated.tcl), and its SRAMs stay on its
# output. Placement leaves the gate by its enable logic, up to
# 45 um from the SRAM, where an ICGx1 gives the SRAM a 380 ps slew, so the
# gate moves to the SRAM's clock pin and takes SRAM_GATE_CELL.
set block [ord::get_db_block]
set held {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  dict lappend held $net_name $iterm
}

set kept {}
dict for {net_name iterms} $held {
  set net [$block findNet $net_name]
  set driver ""
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || $sinks > 0} {
    foreach iterm $iterms {
      lappend kept [list $iterm $net_name]
    }
    continue
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  if {[info exists ::env(SRAM_GATE_CELL)]} {
    $driver swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
  }
  set clock_pin [$driver findITerm CLK]
  set clock_net [$clock_pin getNet]
  lappend kept [list $clock_pin [$clock_net getName]]
  $clock_pin disconnect
  utl::report "Clock tree: [$driver getName] ([[$driver getMaster] getName]) held back for [llength $iterms] SRAM clock pins"
}
set ::sram_clock_pins $kept
