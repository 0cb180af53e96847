# Scan swap after the floorplan: every DFFHQN flop becomes an SDFH scan flop
# of the same size and Vt. Both have only QN, so the function is unchanged
# while SE is low. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  # The register keeps its instance name, which equivalence and sign-off
  # pair with the RTL.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
utl::report "Scan swap: $swapped flops swapped, $left other flops left"
