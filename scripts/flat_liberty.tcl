# Sequential Liberty of the kit, read with the clock gates' arcs mended
#
# The kit's ICG cells give the rising CLK to GCLK arc no condition, and the
# falling arcs conditions on ENA and SE. OpenSTA takes the unconditioned arc
# as the default one and disables it while another arc's condition is true,
# so with SE or ENA held at 1 no rising edge leaves the gate and its
# registers go unclocked. We take the open gate's condition off, which is
# also what the sign-off's timing reads, and read the copy.
proc read_sequential_liberty {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set open_gate {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set gates [regsub -all $open_gate $text {\1} text]
  set cells [regexp -all {clock_gating_integrated_cell} $text]
  if {$gates != $cells} {
    error "read_sequential_liberty: $path has $cells clock gates but $gates open-gate arcs"
  }
  set channel [file tempfile copy .lib]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}
