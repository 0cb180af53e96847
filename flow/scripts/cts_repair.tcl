# After the clock tree: SRAM clock pins on the register tree, constraints
# read again, setup and hold repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf buffers of the register tree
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
if {[llength $::sram_clock_pins] && ![llength $leaves]} {
  error "cts_repair: no leaf buffers found for the SRAM clock pins"
}

# True if the clock buffer's input comes from the named net through buffers
proc fed_from {inst name} {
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

# Each SRAM clock pin gets a buffer of its own, the same cell as the nearest
# leaf buffer of its own clock and driven by that leaf's parent net, so the
# SRAM sees the flops' arrival without loading a leaf with its 25 fF pin.
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm clock_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && [fed_from $leaf $clock_net]} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_repair: no leaf buffer on $clock_net for [[$iterm getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set name "sram_clock_buffer_$count"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::report "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, beside [$best getName] ([expr {$best_distance / double($dbu)}] um)"
  incr count
}
global_connect

# Constraints again, now that port budgets can follow the tree. Scan enable
# is left free here so that hold repair also sees the shift paths.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
report_clock_skew

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew
