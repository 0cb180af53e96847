Integration notes
=================

greenfinch-dpc is delivered as one hardened block, ``greenfinch_dpc``, with
its eight ``corrector`` partitions inside. The chip gives it ``clk`` from
the DAC's divide-by-eight, ``hclk`` from the AHB fabric, two resets and one
supply pair, and connects the upconverter at the north edge and the DAC and
the observation receiver at the south edge. These notes give what the chip
needs to place, time, test and power the block. The ports and registers
themselves are in the interface document.

The tables between the ``generated`` comments below are written by
``make integration-tables`` from the routed layouts, the flat clock run
and the last sign-off reports, and each names the files and the commit it
was made from. They are not edited by hand, and they are refreshed after
every final run. The hand-off folder has its own manifest (see Hand-off
views).

Releases 3.2 and 2.2
--------------------

Release 3.2 replaces release 3.1 as the 10 GS/s grade, and release 2.2
replaces release 2.1 as the 9 GS/s grade. Each is its predecessor with two
mends of the spine (interface document, Releases 3.2 and 2.2): the
loopback alignment refuses errors measured before an ALIGN write or a BANK
write that swaps, and the AHB slave takes the fall of ``hresetn`` on the
next ``hclk`` edge. The partitions are untouched, so each release keeps its
predecessor's partition views, and each top was laid out again from RTL
on its grade's scripts. An integrator of release 3.1 or 2.1 sees these
changes:

.. list-table::
   :header-rows: 1

   * - 
     - release 3.1 or 2.1
     - release 3.2 or 2.2
   * - ports, pins, outline, grid, bumps, constraints
     - 
     - the same
   * - partition views
     - 
     - the same files (``corrector_lp``, ``corrector_metal``)
   * - top views
     - 
     - new: the top was placed and routed again. ``make handoff``
       (release 3.2 by default) and ``make handoff RELEASE=2.2`` write
       both levels' views with a manifest (run records
       release_3_2_manifest and release_2_2_manifest). They replace the
       top views of the first hand-off of releases 3.2 and 2.2 (commits
       106458b and 2040181), whose slave could answer the IDLE on edge 1
       of a release with ERROR
   * - INFO version field
     - 0x31, 0x01
     - 0x32 (``u_minor_1`` a TIEHI, the other three TIELO), 0x22
   * - software
     - 
     - no change: the alignment procedure and the reload through BANK
       are as before, and adaptation no longer uses an error measured
       before them
   * - ``hresetn`` in traffic
     - 
     - a held transfer whose request rises on the first ``hclk`` edge
       after ``hresetn`` falls is done exactly once, and an earlier fall
       drops it; edge 1 of the release gives the zero-wait OKAY whatever
       response the fall cut
   * - tester's scan patterns
     - 
     - new for both tops, which were stitched again (one more scan flop
       on ``hclk``, the registered reset)

Release 3.1
-----------

Release 3.1 replaces release 3.0 as the 10 GS/s grade. It is release
3.0's function, ports, register map, edges and constraints at 800.0 ps,
with its power brought down to release 2.1's (specification, Power
recovery): each partition clocks its two SRAMs through clock gates of
their own, enabled on the clocks that access them. Both levels were built
again from RTL on release 3.0's outline and scripts. An integrator of
release 3.0 sees these changes:

.. list-table::
   :header-rows: 1

   * - 
     - release 3.0
     - release 3.1
   * - power in the workload at TT (partition, whole block)
     - 29.0 mW, 279.8 mW
     - 22.41 mW, 227.39 mW (release 2.1: 26.50 mW, 252.54 mW)
   * - static IR drop (partition, top)
     - 0.50%, 1.57%
     - 0.34%, 1.40%
   * - constraints
     - ``constraints/greenfinch_dpc_speed.func.sdc`` and the shift SDC
     - the same files; no port delay, clock or exception changed
   * - INFO version field
     - 0x30: ``u_minor_0`` to ``u_minor_3`` all TIELO
     - 0x31: ``u_minor_0`` is a TIEHI (metal revision 1 in bits [11:8]),
       ``u_minor_1`` to ``u_minor_3`` TIELO
   * - views
     - ``make handoff RELEASE=3.0``
     - ``make handoff RELEASE=3.1``: GDS, LEF, Liberty, netlist, SPEF and
       SDC of ``corrector_lp`` and ``greenfinch_dpc_lp``, with the spare
       lists and a manifest (run record release_3_1_manifest)
   * - tester's scan patterns
     - release 3.0's
     - new: both levels were placed and stitched again. The chains keep
       their number and lengths (37 at the top, longest 866 flops), but
       their order follows the new placement. In shift, ``scan_en`` holds
       the SRAM gates open, so the macros see every shift clock as before.

The four revision tie cells stand beside one spare cluster of the spine,
as in release 3.0 (see below), now ``spare_tie_hi_37`` and
``spare_tie_lo_37`` of release 3.1's build, with ``u_minor_0`` a TIEHI.
A metal-only revision of release 3.1 moves a bit by connecting its net to
that cluster's other tie cell.

The SRAM gates' enable, test-enable and output pins are not observed by
the chains, since only a macro is behind each gate (verification
document, Release 3.1). A tester that needs them covered has to test the
SRAMs through the register map.

The block's power grid, bumps and sources are release 3.0's. The lower
current lowers the drop at both levels; the figures are in the power
table below, generated from release 3.1's sign-off.

Release 3.0
-----------

Release 3.0 is a speed grade of release 2.1 for a 10 GS/s DAC: ``clk``
runs at 1.25 GHz (800.0 ps), still the DAC rate divided by eight. The
function is release 2.1's, with the symmetric code range now in the RTL,
and both levels are built again on release 2.0's compact outline
(specification, Speed grade). An integrator of release 2.1 sees these
changes:

.. list-table::
   :header-rows: 1

   * - 
     - release 2.1
     - release 3.0
   * - ``clk``
     - 1.125 GHz (888.8 ps)
     - 1.25 GHz (800.0 ps), same uncertainties, ``hclk`` and scan shift
       unchanged
   * - functional constraints
     - ``constraints/greenfinch_dpc.func.sdc``
     - ``constraints/greenfinch_dpc_speed.func.sdc`` (only the period
       differs); the shift mode keeps ``constraints/greenfinch_dpc.shift.sdc``
   * - port delays
     - 355 ps on codes, 445 ps on loopback, 400 ps on corrected codes
     - the same delays, so the block's own share of each port path is
       88.8 ps shorter
   * - latency, port to port
     - 12 clocks on every phase
     - 12 clocks on every phase (9.6 ns where it was 10.7 ns)
   * - adaptation
     - update ends on S + 170, UPDATE_CYCLES reads 170
     - update ends on S + 205, UPDATE_CYCLES reads 205; every later edge
       of the slot moves 35 clocks (interface document, Release 3.0)
   * - loopback round trip for an update in every slot
     - about 1,511 ns
     - about 1,332 ns; a longer one gives fewer updates, never stale ones
   * - INFO version field
     - 1
     - 0x30: release 3 in bits [15:12], metal revision 0 in bits [11:8]
   * - reset bypass in test mode
     - a multiplexer built by synthesis
     - an AO22 and an inverter of the kit behind ``reset_bypass``; the
       behaviour is the same
   * - views
     - ``make handoff RELEASE=2.1``
     - ``make handoff`` (release 3.0 by default), with the speed grade's
       functional SDC among the views
   * - tester's scan patterns
     - release 2.0's
     - new: every level was built again, and the engine has 485 more flops

The fixed-delay trees that clock the DAC's capture latches and the
upconverter's launch flops must still deliver the clock at the block's
mean port-register arrival (see Clocks). At 800 ps each picosecond of
mismatch is a larger share of the period, so the trees should be matched
to the figures that the release 3.0 tables below give.

The metal revision is set by four tie cells, ``u_hub.u_revision.u_minor_0``
to ``u_minor_3`` (bit 8 to bit 11), all TIELO in revision 0. They stand in
a row beside one spare cluster of the spine, within 2.4 um of its
``spare_tie_hi`` and ``spare_tie_lo`` cells, and the placement reports the
cluster. A metal-only revision moves a bit to 1 by connecting its net to
that cluster's TIEHI instead of its own tie cell.

Release 2.1
-----------

Release 2.1 changes the corrected code's range to the symmetric
[-8191, +8191]: where release 2.0 gives -8192 (0x2000) on ``cor_code``,
release 2.1 gives -8191 (0x2001), and every other code is the same
(specification, Symmetric output range). The capture memory's corrected
code (pair bits [29:16]) is the output register's copy, so it holds the
same value as the port. Latency, throughput, the register map, reset
behaviour and the scan chains are release 2.0's.

The change is made in the partition's metal and vias only, with 13 spare
gates of release 2.0 and new inputs on the output register's own bit-0
gate (run record of release 2.1, The fourth attempt). The partition keeps
2.0 ps of setup slack at the SS corner, on the path into bit 0 of the
output register; release 2.0 kept 38.0 ps. An integrator of release 2.0
would see these changes:

.. list-table::
   :header-rows: 1

   * - 
     - release 2.0
     - release 2.1
   * - ``cor_code`` range
     - -8192 to +8191
     - -8191 to +8191
   * - partition GDS
     - release 2.0's
     - M1 to M6 and V1 to V5 changed, base layers as in release 2.0
   * - partition LEF
     - release 2.0's
     - written again from the ECO database, and byte for byte release
       2.0's (compared in the working checkout at commit 3fecc23)
   * - partition Liberty (SS, TT, FF)
     - release 2.0's
     - written again from the ECO database, one corner a run; the same
       arcs, with table values that moved by the ECO's extraction (the
       first slew index of some tables, 6.0149 to 6.0153 ps, at all three
       corners; compared in the working checkout at commit 3fecc23)
   * - top layout
     - release 2.0's
     - unchanged: the top's frozen check finds no cell added, removed,
       moved or resized and no net rerouted (since commit 9f2a71f); its
       GDS holds the ECO partition's drawing
   * - spare cells in each partition
     - 202
     - 189 left: 13 gates used (3 NOR2, 3 NAND2, 4 AOI21, 3 AO22), every
       spare flop, inverter and buffer left
   * - INFO version field
     - 1
     - 1 (not changed in metal, so software cannot tell the two apart)
   * - tester's scan patterns
     - release 2.0's
     - release 2.0's: no flop, chain or scan connection changed

The hand-off of release 2.1 (``make handoff``) writes a
``corrector_spares.csv`` that lists only the 189 spares that the change
left; the spine's list is release 2.0's. It was run on the release run's
build (run record of release 2.1, and its manifest in the runs folder).

Release 2.0
-----------

Release 2.0 is a compact derivative of release 1.1: the same function,
ports, pin order, registers, clocks and constraints, laid out again on a
smaller outline. An integrator of release 1.1 sees these changes:

.. list-table::
   :header-rows: 1

   * - 
     - release 1.1
     - release 2.0
   * - die (um)
     - 296.6 x 385.6
     - 271.8 x 356.4
   * - partition (um)
     - 101.7 x 88.3
     - 109.8 x 81.0
   * - spine (um)
     - 90.9
     - 50.0
   * - port fields at the spine's ends (um)
     - 82.1
     - 48.0
   * - scan chains
     - 32 of 729 flops through the partitions, four of 1,826 to 1,843 in
       the spine, one of 107 on ``hclk``
     - 36 of 851 or 852 flops on ``clk``, 32 of them through a partition,
       one of 107 on ``hclk``
   * - spare cells
     - none
     - 202 in each partition, 419 in the spine (Spare cells)

The pins keep their order, layers and edges, but every pin moves, because
the port fields are narrower and the die smaller. The tester's scan
patterns of release 1.1 do not fit release 2.0, since every chain but the
``hclk`` one changed. The views are new and must replace release 1.1's as
a set.

Outline and pins
----------------

The block is a rectangle with the spine down its middle and two columns of
four partitions on either side. Every signal pin sits at one of the
spine's two ends, on the block's north and south edges. The north end has
``clk``, the resets, the AHB bus, the upconverter's codes and the scan
ports, and the south end has the DAC's codes and the loopback port. Pins alternate between M5 and M7, which the spine's long buses
use. The table below is generated by ``scripts/pin_map.py`` from the
routed top DEF.

.. begin generated: pins

Generated by ``scripts/pin_map.py`` from ``build/flow/greenfinch_dpc_r32/final/greenfinch_dpc.def`` (layout stamp ``6_final`` 0a450f58eaa6), commit efa94ce67013 with uncommitted changes.

The outline is 273.996 um wide and 356.400 um tall, with its origin at the south-west corner. It has 452 signal pins and 2 supply pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - shape (um, x by y)
     - centres along the edge (um)
   * - north
     - M5
     - 153
     - 0.024 x 0.384
     - 113.052 to 160.668
   * - north
     - M7
     - 154
     - 0.032 x 0.384
     - 113.168 to 160.912
   * - south
     - M5
     - 73
     - 0.024 x 0.384
     - 113.100 to 159.900
   * - south
     - M7
     - 72
     - 0.032 x 0.384
     - 113.296 to 160.656

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 20 12 12

   * - port
     - dir
     - edge
     - layers (pins)
     - from (um)
     - to (um)
   * - ``hclk``
     - input
     - north
     - M5 (1)
     - 113.052
     - 113.052
   * - ``hresetn``
     - input
     - north
     - M7 (1)
     - 113.168
     - 113.168
   * - ``hsel``
     - input
     - north
     - M5 (1)
     - 113.292
     - 113.292
   * - ``haddr[31:0]``
     - input
     - north
     - M5 (16), M7 (16)
     - 113.424
     - 117.228
   * - ``htrans[1:0]``
     - input
     - north
     - M5 (1), M7 (1)
     - 117.328
     - 117.468
   * - ``hwrite``
     - input
     - north
     - M7 (1)
     - 117.584
     - 117.584
   * - ``hsize[2:0]``
     - input
     - north
     - M5 (2), M7 (1)
     - 117.708
     - 117.948
   * - ``hburst[2:0]``
     - input
     - north
     - M5 (1), M7 (2)
     - 118.096
     - 118.352
   * - ``hprot[3:0]``
     - input
     - north
     - M5 (2), M7 (2)
     - 118.428
     - 118.800
   * - ``hmastlock``
     - input
     - north
     - M5 (1)
     - 118.956
     - 118.956
   * - ``hwdata[31:0]``
     - input
     - north
     - M5 (16), M7 (16)
     - 119.056
     - 122.844
   * - ``hready``
     - input
     - north
     - M7 (1)
     - 122.960
     - 122.960
   * - ``hrdata[31:0]``
     - output
     - north
     - M5 (16), M7 (16)
     - 123.084
     - 126.864
   * - ``hreadyout``
     - output
     - north
     - M5 (1)
     - 127.020
     - 127.020
   * - ``hresp``
     - output
     - north
     - M7 (1)
     - 127.120
     - 127.120
   * - ``scan_en``
     - input
     - north
     - M5 (1)
     - 127.260
     - 127.260
   * - ``scan_mode``
     - input
     - north
     - M7 (1)
     - 127.376
     - 127.376
   * - ``scan_in[36:0]``
     - input
     - north
     - M5 (19), M7 (18)
     - 127.500
     - 131.916
   * - ``scan_out[36:0]``
     - output
     - north
     - M5 (18), M7 (19)
     - 132.048
     - 136.464
   * - ``clk``
     - input
     - north
     - M7 (1)
     - 136.976
     - 136.976
   * - ``rst_n``
     - input
     - north
     - M5 (1)
     - 137.580
     - 137.580
   * - ``in_valid``
     - input
     - north
     - M7 (1)
     - 137.808
     - 137.808
   * - ``in_code[111:0]``
     - input
     - north
     - M5 (56), M7 (56)
     - 138.012
     - 160.912
   * - ``out_valid``
     - output
     - south
     - M5 (1)
     - 113.100
     - 113.100
   * - ``out_code[111:0]``
     - output
     - south
     - M5 (56), M7 (56)
     - 113.296
     - 136.380
   * - ``lb_valid``
     - input
     - south
     - M5 (1)
     - 137.868
     - 137.868
   * - ``lb_phase[2:0]``
     - input
     - south
     - M5 (1), M7 (2)
     - 138.576
     - 140.048
   * - ``lb_tag[11:0]``
     - input
     - south
     - M5 (6), M7 (6)
     - 140.796
     - 148.880
   * - ``lb_error[15:0]``
     - input
     - south
     - M5 (8), M7 (8)
     - 149.628
     - 160.656

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - direction
     - width (um)
     - pitch (um)
     - centres (um)
   * - VDD
     - M9
     - 37
     - vertical
     - 2
     - 7.2
     - 6.680 to 265.880
   * - VSS
     - M9
     - 38
     - vertical
     - 2
     - 7.2
     - 3.080 to 269.480


.. end generated: pins

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7, and the partitions inside it stop at
M6. M8 and M9 carry power only. The abstract LEF obstructs every layer
over the whole outline, so the chip must route no signal across the block
and must bring its wires to the pins from outside the north and south
edges. The only shapes that the chip connects to inside the outline are
the M9 supply straps (see Power). The placement blockages in the DEF lie
inside the spine, beside the register files, and do not concern the chip.

.. begin generated: layers

Generated by ``scripts/integration_tables.py`` from the abstract LEF views and the last sign-off reports (``build/signoff/corrector_lp/report.json``, ``build/signoff/greenfinch_dpc_r32/report.json``).

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - signal pins
     - supply pins
     - signal wires
     - obstructed over the whole outline
     - obstructed in part
   * - ``corrector_lp``
     - 110.916 x 81.000
     - M4, M6
     - M6
     - M2 to M6
     - M1 to M6
     - none
   * - ``greenfinch_dpc_r32``
     - 273.996 x 356.400
     - M5, M7
     - M9
     - M2 to M7
     - M1 to M9
     - none


.. end generated: layers

Clocks
------

``clk`` (1.125 GHz) and ``hclk`` (400 MHz, asynchronous to ``clk``) both
enter at the north edge. One ``clk`` tree serves the spine's registers,
its register files and the eight partitions' clock pins, and balances each
partition by the insertion delay in its timing view. In release 2.0 each
partition clock pin has a leaf buffer of its own (BUFx3), whose delay lines
the partitions' flops up with the spine's, and the register files' clock
pins hang on a branch of their own in the engine's gated tree. Release 1.1
had a delay buffer in front of every partition clock pin instead. The port
registers at both ends are balanced with the rest of the tree.

The block's port budgets are measured from the mean clock arrival at its
port registers, not from the ``clk`` pin. The functional constraints
(``constraints/greenfinch_dpc.func.sdc``) set the upconverter's input
delay (355 ps), the loopback input delay (445 ps) and the DAC's output
delay (400 ps) against that mean. The DAC's capture
latches and the upconverter's launch flops hang off fixed-delay trees from
the same divider, so those trees must deliver the clock to their flops at
the block's mean port-register insertion delay given below. Any
difference moves time from one side of the port to the other. For
example, a DAC clock that reaches the capture latches 20 ps before that
mean takes 20 ps from the setup margin at ``out_code``, and one that
arrives 20 ps after it takes them from the hold margin.

The figures below come from the flat clock run (both levels read flat
with their routed netlists and parasitics, at the SS corner with the 5%
late derate) and from the same flat load at the port registers of each
interface. The spread is the latest minus the earliest arrival among
those registers.

.. begin generated: clock

Generated by ``scripts/integration_tables.py`` from the flat clock run (``build/flow/flat/flat_clock.func.log``) and its own flat runs at the port registers (``build/flow/flat/port_clock.SS.log`` and ``.FF.log``), on the netlist ``build/signoff/greenfinch_dpc_r32/layout/final.v`` (layout stamp ``6_final`` 0a450f58eaa6), commit efa94ce67013 with uncommitted changes. Arrivals are late ones, with the 5% derate of the functional constraints.

.. list-table::
   :header-rows: 1

   * - ``clk`` at the SS corner
     - ps
     - limit (ps)
   * - insertion to every flop and macro (31184 sinks)
     - 434.5
     - 595
   * - skew over every flop and macro
     - 48.3
     - 100
   * - clock port to a partition clock pin, latest
     - 264.3
     - 270
   * - spread of the partition clock pins
     - 15.1
     - 20
   * - mean arrival at the partitions' sinks
     - 408.8
     - -
   * - spine sinks from that mean, farthest
     - 25.7
     - 30

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - port registers
     - mean at SS (ps)
     - spread at SS (ps)
     - mean at FF (ps)
     - spread at FF (ps)
   * - upconverter
     - ``in_code``, ``in_valid``
     - ``clk``
     - 113
     - 389.5
     - 4.5
     - 231.3
     - 4.9
   * - DAC
     - ``out_code``, ``out_valid``
     - ``clk``
     - 113
     - 390.1
     - 4.6
     - 229.4
     - 6.1
   * - observation receiver
     - ``lb_error``, ``lb_tag``, ``lb_phase``, ``lb_valid``
     - ``clk``
     - 32
     - 387.7
     - 3.8
     - 225.6
     - 8.2
   * - AHB master
     - AHB-Lite
     - ``hclk``
     - 84
     - 73.1
     - 2.1
     - 41.3
     - 1.7


.. end generated: clock

Resets and start-up
-------------------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the AHB slave. Each is
asserted asynchronously and released through a two-flop synchronizer of
its own domain, and either can be asserted alone while the other domain
runs on. At power-up ``rst_n`` must be asserted together with
``hresetn``, because ``hresetn`` does not drop a raised request of the
crossing. A request flop that powers up high is cleared only by the
not-ready level that the ``clk`` side holds after ``rst_n`` (interface
document, section Crossing handshake).

After ``rst_n`` is released the ``clk`` domain drops the words and
loopback errors sampled while the synchronizer settles, and ``out_valid``
stays low until the first word taken after the release leaves the
pipeline. AHB transfers end with the two-cycle ERROR until the ``clk``
side reports ready, and the engine clears its memories before it raises
STATUS.INIT_DONE. The edge of each of these events, counted from the first
``clk`` edge at which ``rst_n`` is sampled high, is in the interface
document (section Resets, release of ``rst_n``).

The ``clk`` domain goes on correcting and adapting through ``hresetn``.
An AHB transfer whose address phase falls in the first or second ``hclk``
cycle after ``hresetn`` rises is taken all the same. The slave holds it with wait states (``hreadyout`` low) until its
own reset synchronizer has released it, and then does it as any other
transfer. The exact edges are in the interface document (section Resets,
release of ``hresetn``).

With ``scan_mode`` high both synchronizers are bypassed, and the reset
ports act directly (see Test).

An AHB transfer needs ``clk`` running. With ``clk`` stopped (before the DAC
clock starts, for example) a transfer can wait with ``hreadyout`` low
until ``clk`` runs, and it then ends with ERROR.

Software brings the block up as follows:

1. Release both resets and poll STATUS until INIT_DONE is set.
2. Load starting coefficients, if any, into COEF_NEXT of each partition
   and swap them in with BANK.
3. Start the loopback and set ALIGN as the specification describes
   (section Loopback alignment).
4. Set CTRL.ADAPT_EN for the phases to adapt.

After ``rst_n`` alone the observation receiver keeps its own count, so
steps 3 and 4 must be repeated. After ``hresetn`` alone nothing needs to
be repeated.

AHB address map
---------------

The slave takes 32-bit single transfers and decodes ``haddr[15:0]``, so
the block needs a 64 KB window in the fabric's map. Every register lives
in the ``clk`` domain, so every OKAY transfer is answered after wait
states while it crosses. The registers, their fields and the refusal rules
are in the interface document (section Address map).

.. list-table::
   :header-rows: 1

   * - offset in the window
     - region
   * - 0x0000 to 0x00FF
     - global registers (INFO, CTRL, STATUS, ALIGN and the counters)
   * - 0x4000 to 0x4FFF
     - engine state, read-only while adaptation is off
   * - 0x8000 + 0x1000 * P to 0x8FFF + 0x1000 * P
     - partition P (P = 0 to 7): coefficient banks, BANK, CAPTURE and the
       capture memory

Test
----

Every flop is on one of 37 scan chains except the four flops of the two
reset synchronizers, which test mode bypasses, and the spare flops, which
are tied off. Chain 4P + c (c = 0 to 3) runs through a segment of the
spine's ``clk`` registers and then through partition ``u_corrP``, chains
32 to 35 through the spine's other ``clk`` registers and chain 36 through
its ``hclk`` registers. The segments are sized so that every ``clk`` chain
holds 851 or 852 flops, so a pattern shifts in 852 clocks where release 1.1
needed 1,843. No chain crosses between the clocks, so no lockup latch is
needed.

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``scan_mode``
     - held high for the whole test. It bypasses the reset synchronizers,
       so ``rst_n`` and ``hresetn`` reach the registers directly.
   * - ``scan_en``
     - high while shifting. It also holds every clock gate open.
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - one pin of each per chain, at the north edge
   * - ``clk``, ``hclk``
     - shift clocks of chains 0 to 35 and of chain 36

The shift mode (``constraints/greenfinch_dpc.shift.sdc``) runs both clocks
at 100 MHz with ``scan_mode`` and ``scan_en`` held high, and gives the
tester 3 ns (30% of the period) on each side of every port, measured from
the mean clock arrival at the port registers as in functional mode. The
functional ports are timed the same way, since the spine still drives
them while shifting. No mode times a capture cycle (``scan_mode`` high,
``scan_en`` low). Its data paths are the functional ones, which close at
1.125 GHz, and the bypassed reset paths are timed in the shift mode, so a
capture at the shift rate is covered.

ASAP7's scan flop has only an inverted output, so data inverts at every
stage, and a buffer or inverter that the layout put on a chain adds its
own inversion. The last column of the table below says whether
``scan_out`` gives the bit shifted in or its complement. The SRAMs are not
held idle during shift, so their contents are undefined after a scan
test.

.. begin generated: scan

Generated by ``scripts/integration_tables.py`` from the chains that ``scripts/scan_shift.py`` traces in the routed netlists, ``build/signoff/greenfinch_dpc_r32/layout/final.v`` (layout stamp ``6_final`` 0a450f58eaa6), commit efa94ce67013 with uncommitted changes.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - clock
     - flops each
     - scan_out against scan_in
   * - 0 to 17
     - 137 spine flops, then ``u_corr0`` to ``u_corr4``
     - ``clk``
     - 866
     - true
   * - 18 to 31
     - 136 spine flops, then ``u_corr4`` to ``u_corr7``
     - ``clk``
     - 865
     - inverted
   * - 32 to 35
     - spine
     - ``clk``
     - 866
     - true
   * - 36
     - spine
     - ``hclk``
     - 108
     - true

37 chains, 31,270 scan flops in all. The longest, chain 0, has 866 flops, 1.025 times the mean of 845.1. Off the chains: ``u_hrst_sync.stages[0]``, ``u_rst_sync.stages[0]``, ``u_rst_sync.stages[1]``, 225 flops named ``spare_*``, the partition's netlist counted once.


.. end generated: scan

Power
-----

The block has one supply pair, VDD and VSS, with no power domains. Both
rails come out as M9 straps across the whole outline (see the supply rows
of the pin table), and the chip's bumps land on them directly. The grid was
planned for bumps 50 um apart on each rail, with the VSS bumps offset
from the VDD bumps by half a pitch in both directions and a 16 um pad each.
Sign-off feeds each bump as four points along every M9 strap of its own
rail under the pad, which the bump positions in
``signoff/greenfinch_dpc.toml`` ([power] sources) give. The strap widths
and pitch were set in the run recorded in ``runs/top_grid_1.rst``.

The static IR drop may be at most 3% on each rail in all. Because the
drops of the two levels add, the limit is shared as 2.3% for the top and
0.7% for a partition, each measured by that level's sign-off from its own
supply pins or sources. Each SRAM macro is taken to draw 3 mW, because
the kit's memory views are abstracts, and the power comes from a
simulation of the workload at the typical corner. The top's figure
counts each partition with the power of the partition's own sign-off run.
The drop and the power are therefore estimates.

.. begin generated: power

Generated by ``scripts/integration_tables.py`` from the sign-off configurations, their limits and the last sign-off reports.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - static IR drop (%)
     - (mV)
     - limit (%)
     - worst point
   * - ``corrector_lp``
     - VDD
     - 0.32
     - 2.2
     - 0.7
     - ``clkbuf_3_5__f_clk``
   * - ``corrector_lp``
     - VSS
     - 0.34
     - 2.4
     - 0.7
     - ``rebuffer632``
   * - ``greenfinch_dpc_r32``
     - VDD
     - 1.38
     - 9.7
     - 2.3
     - ``u_engine.g_row[2].u_rf.u_macro``
   * - ``greenfinch_dpc_r32``
     - VSS
     - 1.39
     - 9.8
     - 2.3
     - ``u_engine.g_row[0].u_rf.u_macro``

* ``corrector_lp``: sign-off PASS, ``build/signoff/corrector_lp/report.json`` (written 2026-12-24 08:35 UTC, of the GDS now in the build), fed at its own supply pins, 22.4 mW in the workload at TT, 3 mW per fakeram_256x64 assumed.
* ``greenfinch_dpc_r32``: sign-off PASS, ``build/signoff/greenfinch_dpc_r32/report.json`` (written 2026-12-24 09:03 UTC, of the GDS now in the build), fed at VDD at 280 points on M9 and VSS at 240 points on M9, 227.0 mW in the workload at TT, 3 mW per fakeregfile_128x64 assumed.

The worst rails of the levels add to 1.73% (0.34 + 1.39) against 3% in all.


.. end generated: power

Spare cells
-----------

Each level of release 2.0 holds spare cells for a metal-only ECO: 202 in
each partition and 419 in the spine, about 1% of each level's own cells.
They stand in clusters on a grid of at most 25 um, so every logic cell has
a spare within 20 um (16.8 um at most in the partition and 16.7 um in the
spine, from ``make check-targets``). A cluster mixes scan flops and
inverters, which is what an ECO like release 1.1's uses (it took 2 gates,
28 flops and 28 inverters), with NAND2, NOR2, AOI21, AO22 and BUF gates.
The kit has no two-input mux, so an AO22 with one of the cluster's
inverters stands in for one.

.. list-table::
   :header-rows: 1

   * - cell
     - partition
     - spine
   * - ``SDFHx1_ASAP7_75t_R``
     - 72
     - 149
   * - ``INVx1_ASAP7_75t_L``
     - 72
     - 148
   * - ``NAND2x1_ASAP7_75t_L``
     - 12
     - 25
   * - ``NOR2x1_ASAP7_75t_L``
     - 12
     - 25
   * - ``AO22x1_ASAP7_75t_L``
     - 12
     - 24
   * - ``AOI21x1_ASAP7_75t_L``
     - 11
     - 24
   * - ``BUFx2_ASAP7_75t_L``
     - 11
     - 24

Every spare input, clock pins included, is on its cluster's tie-low cell,
every output is open, and each cluster has a spare tie-high cell. The
spares are named ``spare_*``, their tie cells ``spare_tie_*``, and they are
FIRM from detailed placement on. Repair leaves the gates and ties alone
(dont_touch), and no spare is on a scan chain. A metal-only change of
release 1.1's size, 28 flops with their inverters and 2 gates in the
loopback alignment at the spine's south end, would take the 28 spare flops
nearest that unit, from 13 clusters and up to 92 um from the centre of its
error registers (measured on release 2.0's routed top), about a fifth of
the spine's spare flops, and its gates from the same clusters. Wires of
that length would need their timing checked at 1.125 GHz, and the new
flops would join no scan chain unless the change also restitches one.

Hand-off views
--------------

``make handoff`` rebuilds whatever is out of date and collects the views
of both levels into ``build/handoff``, with ``MANIFEST.rst`` beside them.
The manifest lists each file with its size and sha256, the commit and
whether the tree had uncommitted changes, and the stamps and logs of the
layout runs that made the files. It is written by
``scripts/handoff_manifest.py``, which fails on a missing or stale file.
It also fails when a level's GDS is not the file that the last sign-off
report of that level judged, or when a file that the top's sign-off read
(the partition's GDS, LEF and Liberty) has changed since.
``HANDOFF_UNJUDGED=1`` writes the manifest all the same, with those files
marked.

The hand-off is release 2.0: both compact levels
(``build/flow/corrector_compact`` and ``build/flow/greenfinch_dpc_compact``),
whose GDS the manifest checks against the sign-off of
``signoff/corrector_compact.toml`` and ``signoff/greenfinch_dpc_compact.toml``.
The folder also holds ``corrector_spares.csv`` and
``greenfinch_dpc_spares.csv``, which list each level's spare and tie cells
with their places (Spare cells). ``make handoff RELEASE=1.1`` collects
release 1.1's views instead: release 1.0's partition and the ECO top.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - GDS
     - ``corrector.gds``, ``greenfinch_dpc.gds``
     - The flow's last stage merges the cells' layout into the routed DEF
       with KLayout. The top's GDS holds the partition's own GDS. It is
       the file that each level's sign-off configuration names under
       [files]. The SRAM cells (``fakeram_256x64``,
       ``fakeregfile_128x64``) are abstracts with no layout, so the
       memories' own layout must be merged in for tape-out.
   * - LEF
     - ``corrector.lef``, ``greenfinch_dpc.lef``
     - An abstract of the routed database, with the pins as routed and
       every layer that the block uses obstructed over the whole outline.
   * - Liberty
     - ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``
     - A timing model of the routed database at each corner, written one
       corner per session with the level's extracted parasitics and
       propagated clocks. The session reads the level's functional SDC
       without its driving cells and derates, so the model holds the
       block's own delays and the chip applies its own derate. The SRAMs
       have a typical view only, and every corner's model uses it, so
       the SRAM paths in all six models are estimates.
   * - netlist
     - ``corrector.v``, ``greenfinch_dpc.v``
     - The routed netlist, without tap and fill cells. The top
       instantiates ``corrector`` eight times.
   * - SPEF
     - ``corrector.spef``, ``greenfinch_dpc.spef``
     - The flow's extraction of the routed level with the platform's RC
       rules, one set for every corner. For flat timing the partition's
       SPEF is read once for each instance (``read_spef -path``).
   * - SDC
     - ``*.func.sdc``, ``*.shift.sdc``
     - The constraints of each level as the layout and sign-off used them.
       The partition's are its budget, which a re-implementation must
       meet: 70% of the period for the spine's side of every port and 30%
       for the partition's own. Both levels source the sign-off command's
       ``sdc.tcl`` to measure port delays from the mean clock arrival at
       the port registers. A timer without it can use ``-clock clk``
       and add the level's mean arrival at its port registers to every
       port delay (the top's is under Clocks).
