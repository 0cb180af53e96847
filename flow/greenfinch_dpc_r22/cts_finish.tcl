# Release 2.2's top after the clock tree: input buffers kept, then as the
# speed grade's top, whose partition clock drivers can differ
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir scripts keep_port_buffers.tcl]
source [file join $flow_dir greenfinch_dpc_speed cts_finish.tcl]
