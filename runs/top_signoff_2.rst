Top, whole sign-off
===================

The whole run on the routed top, with its ports buffered, passed every
layout and timing check but the static IR drop::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.2869 % (at most 2.3), 23 mV at u_engine.g_row[1].u_rf.u_macro
            fail drop/VSS: 2.9433 % (at most 2.3), 20.6 mV at u_engine.g_row[3].u_rf.u_macro
    SIGNOFF FAIL greenfinch_dpc (not signed off): 25 passed; failed: structure,
    crossings, ir, levels

Its figures went to ``runs/signoff.csv`` (``--record``). The run took
53 minutes and 11 GB, most of it in DRC, which checked 234 of the die's
1,170 windows. ``gatesim``, ``mutants`` and ``power`` passed at this level.

The drop gathers in the middle of the spine, where the engine and its four
register files draw about 12 mW of the top's 40 mW on a small area. Per
25 x 50 um bin, the worst VDD drop was 20 to 23 mV in the spine at mid
height and under 4 mV over the partitions. ``top_grid_1.rst`` has the
fix.

The other failures are outside the layout:

- ``structure``: ``htrans[0]`` is never read, and no reason is listed.
- ``crossings``: 130 crossings have no ``[[crossing]]`` entry (the reset
  synchronizers, the AHB handshake and the words it holds, and the
  partitions' scan inputs).
- ``levels``: the partition's own run had judged a GDS with the same
  layout but an older time stamp, because the partition was built again
  after that run. The layout in the GDS is the same, since the DEF,
  netlist and SPEF of the rebuild were byte for byte equal, and the
  partition was run again on the new file.
