# After the clock tree, for SRAMs that have clock gates of their own

# A gate that the pre-CTS hook held back in place of its SRAMs goes onto the
# tree with no SRAM clock buffer of its own, on the net that drives the
# parent of the nearest leaf buffer. An ICGx4 into an SRAM clock pin takes
# about 75 ps at SS against a leaf buffer's 25 ps, so through an SRAM clock
# buffer the SRAM's clock came 70 ps after the earliest flops, and on the
# leaf's parent net 50 ps after the latest. One stage further up, the
# SRAM's clock arrives with the flops'.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}

# True if the buffer's input comes from the named net through buffers, so
# that a leaf of a gated clock is never taken
proc fed_through_buffers {inst name} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[$net getName] eq $name} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set ungated {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm clock_net
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    lappend ungated $entry
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && [fed_through_buffers $leaf $clock_net]} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_repair_gated: no leaf buffer for [$gate getName]"
  }
  set parent [[$best findITerm A] getNet]
  set source $parent
  foreach pin [$parent getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set source [[[$pin getInst] findITerm A] getNet]
    }
  }
  $iterm connect $source
  utl::report "Clock tree: [$gate getName]/CLK on [$source getName], ahead of [$parent getName] and [$best getName] ([expr {$best_distance / double($dbu)}] um)"
}
set ::sram_clock_pins $ungated

source [file join [file dirname [info script]] cts_repair.tcl]
