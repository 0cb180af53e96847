# Top after the clock tree: partition clock pins, reset pins and port
# buffers, then the common repair

# Partition clock pins
# The tree balances each partition by the slow view's largest insertion
# delay, but flat timing puts the partitions' flops on average 1 to 35 ps
# ahead of the spine's flops and register files. A buffer in front of every
# partition clock pin moves all eight by the same amount, which keeps
# their spread.
set block [ord::get_db_block]
set delay_master NULL
if {$::env(PARTITION_CLOCK_DELAY_CELL) ne ""} {
  set delay_master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_DELAY_CELL)]
}
foreach inst [$block getInsts] {
  if {$delay_master eq "NULL" || [[$inst getMaster] getName] ne "corrector"} continue
  set pin [$inst findITerm clk]
  set leaf [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set name "[$inst getName]_clock_delay"
  set buffer [odb::dbInst_create $block $delay_master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $pin disconnect
  [$buffer findITerm A] connect $leaf
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setDoNotTouch 1
}

# Reset ports into the synchronizers
# In shift mode the reset ports act straight on the synchronizers' reset
# pins and on the AHB answer synchronizer's clear, and those checks count
# the tester's edge against the 75 ps hclk uncertainty. Flat timing missed
# removal by up to 94 ps at SS and 80 ps at FF, then hold at the answer
# synchronizer by 29 ps at FF, and at the AHB slave's two flops that keep a
# transfer met while its reset releases by 4.5 ps at FF. Hold repair does
# not take removal checks, and the flow's constraints hold scan_mode low.
# A fixed chain of delay cells in front of each of those pins gives about
# 120 ps at FF. The functional bound on the resets is a whole period.
set chains {}
foreach inst [$block getInsts] {
  foreach target $::env(RESET_DELAY_PINS) {
    lassign [split $target /] pattern pin_name
    set pin [$inst findITerm $pin_name]
    if {[string match $pattern [$inst getName]] && $pin ne "NULL"} {
      dict lappend chains [[$pin getNet] getName] $pin
    }
  }
}
set delay_cell [[ord::get_db] findMaster $::env(RESET_DELAY_CELL)]
dict for {source_name pins} $chains {
  set net [$block findNet $source_name]
  lassign [[lindex $pins 0] getAvgXY] found x y
  for {set stage 0} {$stage < $::env(RESET_DELAY_STAGES)} {incr stage} {
    set name "[string map {[ _ ] {} . _} $source_name]_reset_delay_$stage"
    set cell [odb::dbInst_create $block $delay_cell $name]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm Y] connect $net
    $cell setDoNotTouch 1
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  utl::report "Reset delay: [llength $pins] reset pins on $source_name behind $::env(RESET_DELAY_STAGES) $::env(RESET_DELAY_CELL)"
}

# Input ports without a buffer
# Placement's port buffering left lb_valid driving logic straight from the
# port. Every data input gets one buffer in front of all its loads, so that
# the port sees a single cell, and the later repairs may not take it out.
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set loads [$net getITerms]
  set bare [lsearch -all -inline -not -glob [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] BUF*]
  if {![llength $loads] || ![llength $bare]} continue
  set name "[string map {[ _ ] {}} [$bterm getName]]_port_buffer"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setDoNotTouch 1
  utl::report "Port buffer: [$bterm getName] had [llength $loads] loads without one"
}

source [file join [file dirname [info script]] .. scripts cts_repair.tcl]

