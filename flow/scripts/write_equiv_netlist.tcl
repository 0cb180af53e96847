# Netlist of a placed database for the equivalence check: EQUIV_DB in,
# EQUIV_NETLIST out. The RTL ties the scan outputs low, so they are taken off
# this copy, and the taps, which have no function, are left out.
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)
