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
set hookups {}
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
  lappend hookups [list $iterm $best $best_distance $x $y]
}

# Several SRAMs beside one parent net load it with their wires, which slows
# that net's leaves and the SRAMs with them. With SRAM_CLOCK_BRANCH set, the
# SRAMs of each parent net get a branch of their own: one more buffer like
# the parent's driver, beside it and fed by the same net.
set parents {}
if {[info exists ::env(SRAM_CLOCK_BRANCH)] && $::env(SRAM_CLOCK_BRANCH)} {
  set groups {}
  foreach hookup $hookups {
    lassign $hookup iterm best distance x y
    dict lappend groups [[[$best findITerm A] getNet] getName] [list $x $y]
  }
  set branch_count 0
  dict for {parent_name points} $groups {
    set parent [$block findNet $parent_name]
    set driver ""
    foreach pin [$parent getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    set name "sram_clock_branch_$branch_count"
    set branch [odb::dbInst_create $block [$driver getMaster] $name]
    $branch setLocation {*}[$driver getLocation]
    $branch setPlacementStatus PLACED
    [$branch findITerm A] connect [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$branch findITerm Y] connect $net
    dict set parents $parent_name $net
    utl::report "Clock tree: $name beside [$driver getName] for [llength $points] SRAM clock pins"
    incr branch_count
  }
}

set count 0
foreach hookup $hookups {
  lassign $hookup iterm best best_distance x y
  set parent [[$best findITerm A] getNet]
  if {[dict exists $parents [$parent getName]]} {
    set parent [dict get $parents [$parent getName]]
  }
  set name "sram_clock_buffer_$count"
  set master [$best getMaster]
  if {[info exists ::env(SRAM_CLOCK_BUFFER_CELL)]} {
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER_CELL)]
  }
  set buffer [odb::dbInst_create $block $master $name]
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
