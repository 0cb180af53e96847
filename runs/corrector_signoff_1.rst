Partition, first whole sign-off: scan port nets
===============================================

The first whole run of the sign-off command on the routed partition was
stopped after its layout checks, because two of them pointed at the scan
stitch and every later check would have been made on a netlist about to
change::

    FAIL  structure    4 of 6 items passed
            fail drivers: 1 nets with drivers that can fight not listed under
            [[allow]] what = "drivers": scan_out[0]
    FAIL  parasitics   0 of 3 items passed
            fail SS: 16 of 23933 loaded nets have no or partial parasitics
            (unrouted or open?): scan_in[0], scan_in[1], scan_in[2],
            scan_in[3], scan_out[0]_port and 11 more

All 16 nets were made by the scan stitch, with the port's bit in their
names (``scan_in[0]_buffered``, ``scan_out[0]_port``). Written to Verilog
and SPEF, such a name reads as a bit of a bus in one file and as a plain
name in the other, so the extracted wires did not find their net. The
"fight" came from the tie net that held ``scan_out[0]`` low in the RTL: it
kept the port's name after the port moved to its own buffer, so the
written netlist drove ``scan_out[0]`` from the tie as well.

The stitch now names its nets and buffers without brackets
(``scan_in_0_buffered``) and renames a tie net that keeps a port's name to
``..._tied``.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - structure, drivers
     - 1 net
     - passed
   * - parasitics, nets without wires
     - 16 at each corner
     - passed

``structure`` still fails on 17 inputs that the RTL never reads
(``reg_wdata[16]`` to ``[31]`` and one more), which need a fix in the RTL
or a listed reason, and are left to the RTL's owners.
