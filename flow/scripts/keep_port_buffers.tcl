# Input ports' own buffers
# The repair after the clock tree can take out a buffer that placement put
# alone behind an input port, which leaves the port on a gate (in_code[74]
# of release 3.2's first top). Where every load of an input port is a
# buffer, the port buffering that follows adds none, so those buffers are
# kept from the repairs here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  set bare [lsearch -all -inline -not -glob [lmap inst $loads { [$inst getMaster] getName }] BUF*]
  if {![llength $loads] || [llength $bare]} continue
  foreach inst $loads {
    $inst setDoNotTouch 1
  }
}
