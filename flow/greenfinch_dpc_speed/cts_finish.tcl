# Speed grade's top after the clock tree: delay behind hresetn's buffer,
# partition clock drivers, then as release 1.0

# In shift mode hresetn reaches the AHB slave's registers as data through
# the reset bypass, and hreadyout through two gates, and both paths count
# the tester's edge against the 75 ps hclk uncertainty. At the compact top
# the ports sit close to that logic, and sign-off missed hold at FF by
# 7.5 ps at u_ahb.state and output hold by 11 ps at hreadyout. One delay
# cell behind the port's input buffer adds about 30 ps at FF to every path
# from hresetn. The flow's constraints hold scan_mode low and don't time
# the port-to-port path, so repair can't see either miss.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(INPUT_DELAY_CELL)]
foreach port $::env(INPUT_DELAY_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cts_finish: no net on input $port"
  }
  set net [$bterm getNet]
  set buffers [lsearch -all -inline -glob [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }] BUF*]
  if {[llength [$net getITerms]] != 1 || [llength $buffers] != 1} {
    error "cts_finish: $port drives more than its input buffer"
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set buffered [[$buffer findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$buffered getITerms] [$buffer findITerm Y]]

  set name "[string map {[ _ ] {}} $port]_input_delay"
  set cell [odb::dbInst_create $block $delay_master $name]
  $cell setLocation {*}[$buffer getLocation]
  $cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$cell findITerm A] connect $buffered
  [$cell findITerm Y] connect $delayed
  $cell setDoNotTouch 1
  utl::report "Input delay: [llength $loads] loads of $port behind one $::env(INPUT_DELAY_CELL)"
}

# Partition clock drivers
# The leaf that drives a partition clock pin drives nothing else, so its
# cell sets that partition's arrival against the spine. With one cell for
# all eight, the speed grade's wider top put the south-west partitions'
# pins up to 22.8 ps after the earliest (flat, at sign-off), against the
# plan's 20 ps spread, so PARTITION_CLOCK_CELLS gives some partitions a
# stronger cell of their own (instance:cell pairs).
set cells [dict create]
foreach pair $::env(PARTITION_CLOCK_CELLS) {
  lassign [split $pair :] name cell
  dict set cells $name $cell
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corrector"} continue
  set net [[$inst findITerm clk] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    error "cts_finish: [$inst getName]/clk is not driven by a buffer of its own"
  }
  set cell $::env(PARTITION_CLOCK_DRIVER_CELL)
  if {[dict exists $cells [$inst getName]]} {
    set cell [dict get $cells [$inst getName]]
    dict unset cells [$inst getName]
  }
  $driver swapMaster [[ord::get_db] findMaster $cell]
  utl::report "Partition clock: [$driver getName] now $cell for [$inst getName]"
}
if {[dict size $cells]} {
  error "cts_finish: no partition [join [dict keys $cells] {, }]"
}

source [file join [file dirname [file dirname [file normalize [info script]]]] greenfinch_dpc cts_finish.tcl]
