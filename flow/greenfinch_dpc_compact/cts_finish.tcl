# Compact top after the clock tree: delay ahead of hreadyout, then as release 1.0

# hreadyout follows the hresetn port through two gates, a path from port to
# port that only the shift mode's port budgets time, and the flow's
# constraints don't. At the compact top its ports sit close together, and
# sign-off missed output hold at FF by 11 ps. One delay cell between the
# driver and the port adds about 30 ps at FF, against 250 ps of slack at SS.
set block [ord::get_db_block]
set output_delay [[ord::get_db] findMaster $::env(OUTPUT_DELAY_CELL)]
foreach port $::env(OUTPUT_DELAY_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cts_finish: no net on output $port"
  }
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set name "[string map {[ _ ] {}} $port]_output_delay"
  set cell [odb::dbInst_create $block $output_delay $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $bterm disconnect
  [$cell findITerm A] connect $net
  set delayed [odb::dbNet_create $block "${name}_net"]
  [$cell findITerm Y] connect $delayed
  $bterm connect $delayed
  $cell setDoNotTouch 1
  utl::report "Output delay: $port behind one $::env(OUTPUT_DELAY_CELL)"
}

source [file join [file dirname [file dirname [file normalize [info script]]]] greenfinch_dpc cts_finish.tcl]
