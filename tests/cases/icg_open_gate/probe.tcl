# The gate's clock edges at the flop, with the kit's sequential Liberty read
# as it stands (LIBERTY_READ=kit) or as the flat timing reads it (flat)
set here [file dirname [info script]]
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
if {$::env(LIBERTY_READ) eq "flat"} {
  source [file join $here .. .. .. scripts flat_liberty.tcl]
  read_sequential_liberty $liberty
} else {
  read_liberty $liberty
}
read_verilog [file join $here gate.v]
link_design gate_top
read_sdc [file join $here shift.sdc]
set_propagated_clock [all_clocks]

report_disabled_edges
report_edges -from gate/CLK -to gate/GCLK
with_output_to_variable arrivals [list report_arrival -digits 2 flop/CLK]
puts $arrivals
set rising none
foreach {-> rise} [regexp -all -inline -line {^\(clk [\^v]\) r (\S+) f} $arrivals] {
  if {![string match *---* $rise]} {
    set rising $rise
  }
}
puts "RISING flop/CLK $rising"
report_checks -path_delay min -to flop/D -format end
