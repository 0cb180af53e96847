greenfinch-dpc specification
============================

greenfinch-dpc corrects the eight interleaved sub-DACs of one RF-sampling
DAC. Every clock it takes eight 14-bit codes from the digital upconverter,
corrects each code for the static and dynamic errors of its sub-DAC with a
small Volterra kernel, and hands eight corrected codes to the DAC data
interface 12 clocks later. An adaptation engine retrains the eight kernels
in turn from the loopback error that an observation receiver returns. The
block runs at 1.125 GHz (period 888.8 ps), the DAC rate divided by eight,
in ASAP7.

The ports, registers and reset behaviour are given in the interface
document. The adaptation algorithm, its number format and its schedule are
given in the adaptation document. This document covers the structure, the
sample pipeline, loopback alignment, clocking, floorplan and test.

Structure
---------

The block has two levels. The partition ``corrector`` is hardened once and
placed eight times, as ``u_corr0`` to ``u_corr7``, where ``u_corrP`` serves
phase P. The top ``greenfinch_dpc`` holds the partitions and the spine,
whose own logic is:

* the north port registers and the window bus,
* four row stations, one beside each pair of partitions,
* the south port registers and the loopback alignment,
* the AHB-Lite slave and its crossing into the ``clk`` domain,
* the register hub, which reaches the spine's registers and, through the
  row stations, the partitions,
* the slot control and the adaptation engine with its four ``rf_128x64``
  memories.

Row R of the floorplan (row 0 at the north) holds phases 2R (west column)
and 2R+1 (east column, mirrored). The kernel size ``NUM_TERMS`` is a
constant of the package ``greenfinch_pkg``, shared by both levels, so the
partition is instantiated without parameters.

Sample pipeline
---------------

Every phase crosses the same stages, so the latency is the same on all
eight phases.

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - clocks
     - what it does
   * - N
     - north port registers
     - 1
     - samples ``in_code`` (zero when ``in_valid`` is low) and keeps the
       previous word's codes 5 to 7
   * - T
     - row tap station
     - 1
     - picks the two windows of its row out of the window bus
   * - R1 to R8
     - corrector
     - 8
     - input, two term-product stages, two coefficient-product stages, two
       sum-tree stages, round and saturate
   * - U
     - row return station
     - 1
     - registers the row's two corrected codes
   * - S
     - south port registers
     - 1
     - drives ``out_code`` and ``out_valid``
   * - total
     -
     - 12
     -

A path that leaves a north row early has the whole spine still to cross,
and a path that reaches a south row late has only a short hop left, so
every sample crosses the spine's length exactly once. No hold-back
registers are needed. The thirteenth clock that the specification allows is
kept in reserve for a mid-spine station in both directions, should a spine
span fail to close in one clock.

The window bus from N carries 165 bits: the eight codes of the word (112),
the previous word's codes 5 to 7 (42), the valid bits of both words (2),
the history strobe (1) and its address (8). Each row tap picks its two
windows out of it by wiring alone and registers them with their four valid
bits.

History strobe
--------------

A clock phase counter counts clocks modulo 16 from the end of ``rst_n``.
It is zero during the reset and increments on every edge from edge 3
(edges counted as in the interface document, section Resets), so it holds
``(k - 2) mod 16`` after edge k. A history strobe falls on every edge from
edge 3 on at which the counter held ALIGN.STROBE_PHASE just before the
edge. The word that N samples on that edge carries the strobe with address
``i mod 256``, where ``i`` is the instant counter, and the instant counter
then increments, modulo 4096. Every partition stores its window of that
word. The entry of instant ``i`` therefore holds the window of the word
that leaves on ``out_code`` 12 clocks after the strobe.

The instant counter is zero after the reset. With STROBE_PHASE at its
reset value of zero the strobes fall on edges 3, 19, 35 and so on, and the
counter holds ``floor((k - 3) / 16) + 1`` after edge k. A new STROBE_PHASE,
which the register hub writes on edge K + 3 of its access (see the
interface document, section AHB-Lite slave), governs the strobes from edge
K + 5.

Loopback alignment
------------------

The loopback port is registered at the south end. For each phase the
alignment keeps the newest error, its aligned tag
``a = (lb_tag + TAG_OFFSET) mod 4096`` and a valid flag. It also keeps,
for each phase, the event instant ``s[P]`` and whether P's last event is
older than 255 instants. An event is anything that changes what an error
measured before it means. There are three:

* the engine's swap of P, which changes P's coefficients,
* a BANK write to P that swaps its banks, which changes them too, and
* an ALIGN write, which changes which word an aligned tag names and counts
  as an event of every phase.

``s[P]`` is the instant counter plus two as it stands after the edge of P's
last event. For a swap that is the edge on which P's update ends (S + 170,
see Slots), and for a BANK or ALIGN write it is edge K + 3 of its access,
on which the register hub serves it (see the interface document, section
Access timing). A strobe on that edge counts. Two instants (32 clocks) are
more than a swap's travel to the coefficient stage plus the word's travel
from N to that stage, and more than the two edges that a new STROBE_PHASE
waits, so every word of instant ``s[P]`` or later was corrected with the
new coefficients and strobed with the new alignment. A BANK write that
does not swap and a write that ends with ERROR are no events. ``rst_n``
clears the events, but adaptation can only be enabled again after an ALIGN
write (CTRL refuses ADAPT_EN while ALIGN_SET is low), and that write
refuses every error measured before it, including those measured before
the reset.

Let ``n`` be the newest stored instant (the instant counter minus one).
The age of a kept error is ``(n - a) mod 4096``. A slot of phase P uses
P's error only when

* its flag is set,
* its age is below 255, so its window is in the history and stays there
  for at least one more strobe, and
* it was measured after P's last event: P has had no event since reset,
  or its last event is 256 or more instants old, or
  ``(a - s[P]) mod 4096`` is below 2048. Once the event is that old, every
  error young enough to use is newer than it, so the modulo test is never
  asked about an event that the counter may have wrapped past.

The flag of a kept error is cleared when its age reaches 255, whether or
not adaptation is enabled, and when a slot reads its history entry, if the
kept tag is still the one that was read (a newer error that arrives during
the read is kept). An arriving error aged 255 or more is dropped, and the
kept one stays. So an error whose
window has been overwritten is never used, however long adaptation was off.
An error with a tag ahead of ``n`` has an age above 255 and is dropped at
once.

With one update per phase every 2,048 clocks and the swap at most about
175 clocks into the slot (at ``NUM_TERMS`` = 14), a loopback round trip of up to about 1,700 clocks gives an
update in every slot. Longer round trips, up to the history's 4,096
clocks, give fewer updates but never stale ones. A slot takes the error
that was kept a few clocks before its first edge (the interface document,
section Loopback port, gives the edges), and one that arrives later waits
for the phase's next slot.

Finding the alignment. The receiver is not reset by ``rst_n``, so its
instants keep their own phase and numbering. Let ``D`` be the clocks from
the edge on which a word appears on ``out_code`` to the edge on which its
error is registered at the south port (the loopback round trip, a constant
of the system), plus the 12 clocks of the pipeline. Software, with
adaptation off and loopback running:

1. reads LB_LAST and sets STROBE_PHASE to ``(arrival phase - D) mod 16``,
   so that the strobes fall on the words that the receiver samples,
2. waits for a newer error, holds the receiver's returns (or picks a gap
   between them), reads LB_LAST, LB_INSTANT and LB_LAST again (repeating
   if the two LB_LAST values differ, because another error arrived between
   the reads), and sets TAG_OFFSET to
   ``(LB_INSTANT - 1 - floor((D - 1) / 16) - lb_tag) mod 4096``,
3. sets ADAPT_EN.

Both registers hold the counters as they stand one clock after the error
is registered. For example, with ``D`` = 40 and LB_LAST showing phase 9,
the strobe phase is 1. The word's strobe fell 40 counts of the phase
counter before the reading, and two more strobes followed it, so the
word's instant is LB_INSTANT - 3.

Slots
-----

After the engine's reset sweep the slot control divides time into
256-clock slots. Slot ``j`` serves phase ``j mod 8``, so each phase gets a
slot every 2,048 clocks. With ``clk`` edges counted from the release of
``rst_n`` as in the interface document (section Resets), slot ``j``
starts on edge ``S = 133 + 256 j``, three edges after INIT_DONE rises. The
grid never moves. On edge S the slot control acts on the state it held
just before the edge. For a slot of phase P:

* with ADAPT_EN[P] low, the slot does nothing,
* with the engine still busy from an earlier slot, the slot idles, and
  COUNT[P]'s idle count increments,
* with a seed pending, the engine seeds P (see the adaptation document),
* with P's error usable, the slot reads P's history entry at ``a mod 256``,
* otherwise the slot idles, and COUNT[P]'s idle count increments.

A seed takes up to about 650 clocks at ``NUM_TERMS`` = 14 with slow
register answers, so it can leave the next two slots idle. A seed that
such a slot should have started stays pending for the phase's next slot.

A history entry whose ``hist_code_ok`` is low, or whose four codes are all
zero (so every term is zero), also idles the slot. Otherwise the engine
forms the terms, updates the factor and the weights, writes the K new
coefficients into P's inactive bank and swaps, all within the slot, on the
edges below. When the history read meets a store on the memory port, every
edge from S + 8 on comes one clock later. Because slots and strobes keep a
fixed distance, that happens on every slot when STROBE_PHASE is 2 and on
none otherwise.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - S
     - the history read is sent to partition P
   * - S + 8
     - the engine takes the update (``cmd_update``)
   * - S + 159 + k
     - coefficient k is written into P's inactive bank
   * - S + 170
     - the update ends, having taken 170 clocks for UPDATE_CYCLES
   * - S + 173
     - P's bank select changes, so the first word corrected with the new
       coefficients is the one that N samples on edge S + 169

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - setup, hold uncertainty
     - serves
   * - ``clk``
     - 1.125 GHz (888.8 ps)
     - 27 ps, 8 ps
     - everything but the AHB slave
   * - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``clk``
     - 75 ps, 75 ps
     - the AHB slave and its side of the crossing

In scan shift both clocks run at 100 MHz.

The clock insertion delay is at most 595 ps to every flop and macro, with
100 ps of skew, measured flat at the SS corner with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - budget (SS, derate applied)
     - value
   * - top: clock port to a partition clock pin
     - at most 270 ps
   * - partition: clock pin to its flops and SRAM clock pins
     - at most 260 ps
   * - spread of the partitions' clock pins
     - within 20 ps
   * - skew inside a partition
     - within 35 ps
   * - spine flops and RLS memories
     - within 30 ps of the partitions' mean sink arrival
   * - port registers at either level
     - within 30 ps of that level's mean clock arrival

Clock buffers are LVT. SRAM clock pins are balanced with the flops. Clock
gates (``ICGx1`` behind the wrapper ``clock_gate``, test enable on
``scan_en``) stop the engine between updates, the coefficient banks
between writes and the capture path while it is idle. The reset is ORed
into every gate's enable, so gated registers see it.

Crossings
---------

Only the AHB crossing joins the two clocks. Its request, with address,
write flag and write data held stable under it, crosses through a two-flop
synchronizer, and the answer's ``ack``, ``ready`` and ``idle`` levels cross
back the same way, with read data and error held stable under ``ack``.
Both reset synchronizers have two flops. The handshake rules are in the
interface document.

Test
----

Every flop but the reset synchronizers' is on a scan chain. Chains stay in
one clock domain: four in each partition, four in the spine's ``clk``
logic and one in the ``hclk`` logic. Flops are swapped to scan flops after
the floorplan and stitched by location after the first global placement.
ASAP7's scan flop has only an inverted output, so a chain inverts at every
stage. A chain's ``scan_out`` gives the bit shifted in L clocks earlier
(L flops), inverted once for every flop and every inverter cell that the
layout placed on the chain, and the shift test traces both from the
netlist. With ``scan_mode`` high the reset synchronizers are bypassed.
During shift the SRAM macros are not held idle, so their contents are
undefined after a scan test.

Floorplan
---------

The die is a rectangle about 1.3 times as tall as wide. Two columns of four
partitions sit on either side of the spine, the east column mirrored (MY)
so that every partition's pin edge faces the spine. Channels between
partitions are at most 12 um wide, and 10 um is planned.

Inside a partition the datapath lies next to the pin field, and the two
SRAMs are stacked against the far edge with their pin edges turned toward
the spine, so no pocket is left behind them. The spine holds, from north
to south, the AHB slave and crossing with the north port registers, the
row stations beside each partition pair, the engine with its four
``rf_128x64`` memories at mid-height in the spine's centre strip (so that
no partition pin field faces a macro), and the loopback alignment with the
south port registers.

Partitions route signals up to M6 and carry their grid on M1, M2, M5 and
M6, with M5 straps over each SRAM to reach its M4 supply pins. Partition
pins are on M4 and M6. The top adds M7 straps, which also reach the
partitions' M6 grid, and M8 and M9, which carry power only. Long spine
buses run on M5 and M7.

Utilization is standard cells (taps included, fill and decap excluded)
plus macros over the core area. The partition core is sized from the
routed cell area for 54%, not from the synthesized one, because the scan
swap, timing repair and hold buffers add 15 to 35% to the synthesized area
on this kit.

Sizes
-----

The kernel size was set from the first synthesis. The partition was
synthesized at the SS corner at three values of ``NUM_TERMS``:

.. list-table::
   :header-rows: 1

   * - ``NUM_TERMS``
     - partition cells
     - registers
     - cell area (um2, SRAMs aside)
   * - 8
     - 10,582
     - 1,760
     - 1,533
   * - 12
     - 16,421
     - 2,520
     - 2,375
   * - 14
     - 19,252
     - 2,916
     - 2,808

``NUM_TERMS`` is 14, the top of the accepted range, because it
comes nearest the planned 26,000 cells per partition. The partition is
still 6,750 cells (26%) below that estimate, because a cell of this kit's
mapping averages about 0.15 um2, not the 0.12 um2 that the estimate
assumed, and so the same function needs fewer cells. Its area, not its
cell count, sized the floorplan. No function was added or removed to
reach a count.

The spine synthesizes to 32,224 cells, against the estimate of 18,000,
because the adaptation engine alone takes about 22,500: four
floating-point multiply and add lanes with their operand registers, and a
reciprocal unit. The block then holds 8 x 19,252 + 32,224 = 186,240
synthesized cells and, after scan, taps, timing repair and clock trees,
the placed counts given in the README, against the planned 226,000.

The partition core follows from the placed area at 54% utilization:
placed cells and taps of 3,160 um2, an allowance for repair, the clock
tree and hold buffers of 280 um2, and the two SRAMs of 1,404 um2 give
4,845 um2 of content, so the core needs about 8,970 um2. The SRAM stack
(two 42.0 um macros) fixes the core's height at 86.1 um, so the core is
104.0 um wide. The top holds four partitions of 88.3 um with their
margins and three channels of about 10 um in height, 385.6 um in all, and
is 296.6 um wide for the specification's aspect ratio of 1.3, which leaves
the spine about 82 um wide instead of the planned 55 um.

RTL freeze and outline
----------------------

The RTL was frozen at commit 893ae36. One functional defect was fixed in
the RTL after that, at its cause, because a bench run failed on it: the AHB
slave lost a transfer met during its reset release (design review, T1). The
fix touches the spine's AHB slave alone, and the partition's RTL is
unchanged since the freeze. The RTL now stands frozen at commit a14ef0a.
Later changes to it are made as ECOs on the routed database, with any RTL
change kept as a patch. Release 1.1 is the first: two patches in ``eco/``
change the spine's AHB slave and loopback alignment (design review, T4 and
T5), and the partition is untouched.

The outline follows from the routed areas of the first full pass. The
routed partition holds 4,629 um2 of cells, taps and SRAMs in its core of
104.0 x 86.1 um (51.7%). At the specification's 54% the same content needs
a core of 8,573 um2, which at the height that the SRAM stack fixes (86.1 um)
is 99.6 um wide, and the partition's die about 101.8 x 88.3 um. The top's
height is four such partitions, three 10 um channels and the margins,
385.6 um, and its width for the aspect ratio of 1.3 is 296.6 um, so the die
stays 296.6 x 385.6 um, 114,370 um2 (the sign-off command measures the
routed top at 114,345 um2). The narrower partitions widen the spine by
about 9 um. Both die areas stand in the limits as goals, at most 9,000 um2
for the partition and 114,400 um2 for the top.

The routed partition is held at 54.0% utilization within 0.3 points. One
column of sites moves the figure by 0.03 points, and the routed cell area
of one netlist moved by about 3 um2 (0.04 points) between runs of the first
pass, while a round of hold repair of 100 buffers adds about 9 um2 (0.1
points). So 0.3 points leaves room for the run-to-run spread and a repair
round, and still fails an outline more than about ten site columns (0.5 um)
off its derived width. At this outline the routed partition reaches 53.97%
(run record outline_1).

Compact outline (release 2.0)
-----------------------------

Release 2.0 lays the same function out again on a smaller die. In release
1.1 the upright SRAM stack (two 42.0 um macros) fixes the partition's
height, the four partition rows then fix the die's height, and the aspect
ratio fixes its width, so the spine takes what is left: 90.9 um, about four
fifths of it empty. The compact layout turns that around and derives the
partition's shape from the top.

The content is measured on release 1.1's routed levels. The partition holds
3,192 um2 of cells, 33 um2 of taps and 1,404 um2 of SRAMs, 4,629 um2 in all,
and its spares add 37 um2 (202 spares and their tie cells), so 54% needs a
core of about 8,640 um2. The spine holds 39,272 cells of 5,871 um2, 166 um2
of taps and 1,124 um2 of register files, 7,160 um2. Its buses were counted
in the routed top: at most 1,557 nets cross any horizontal line through the
spine (at mid-height, where the engine sits), and the congestion map
overflowed on 2 edges. A spine 50 um wide has about 3,200 vertical tracks on
M3, M5 and M7 beside the M7 above the partitions, so even the busiest line
uses under half of them. Its rows, 46 um wide between the tap step's row
cuts, give about 16,300 um2 for the spine's cells, and the three channels
another 6,600 um2, so the spine's content fills about a third of its area.

The die follows from four limits together. Its height is four partitions,
three channels of 10.08 um and the 1.08 um margins, its width two partitions,
the spine and the margins, the aspect ratio must lie between 1.25 and 1.35,
and the area may be at most 100,000 um2. With the partition's core at about
8,640 um2, a core 79.9 um tall and 108.2 um wide (296 rows by 2,004 sites)
makes the die 356.4 um tall, which allows at most 280.6 um of width. The
partition's die adds 1.08 um on its pin edge, so the M6 straps stop short of
the pins, and 0.54 um on the other three edges, 109.8 x 81.0 um (8,897 um2,
within the 9,000 um2 limit). The planned 50.0 um spine then makes the die
271.8 x 356.4 um, 96,883 um2, 1.31 times as tall as wide. The trials that
led there are in run record outline_2.

.. list-table::
   :header-rows: 1

   * - 
     - release 1.1
     - release 2.0
   * - partition die (um)
     - 101.7 x 88.3
     - 109.8 x 81.0
   * - partition core (um)
     - 99.6 x 86.1
     - 108.2 x 79.9
   * - channels (um)
     - 10.1
     - 10.08
   * - spine (um)
     - 90.9
     - 50.0
   * - die (um)
     - 296.6 x 385.6
     - 271.8 x 356.4
   * - die area (um2)
     - 114,345
     - 96,883

At 79.9 um the partition no longer holds the SRAM stack. Turned on their
side, the SRAMs would put their M4 supply bars and pins across M4's single
direction on this kit, which the sign-off deck refuses (rule M4.W.3 flagged
640 places at the first compact top), and their pins could only be reached
from above. So they stay upright and stand back to back, flush with the
south edge: the capture memory with its pin edge turned west, the history
memory with its pin edge turned east toward the pin field. Nothing is left
between or behind them, and the M5 straps reach their M4 supply bars as in
release 1.0. The capture memory's pins face a bay 16 um wide that opens
north onto the datapath, wide enough that its rows keep their taps beside
the tap step's 2 um cut. The pin field (263 pins, a pair every 0.576 um on
M4 and M6) takes 75.7 um of the 81.0 um pin edge.

In the spine, the M6 straps stop 1.5 um short of the partitions. Ended
0.1 um from a pin field, they had left the router no way onto the pins
beside them. Spare cells, about 1% of each level's own cells, stand on a
grid of at most 25 um. The spine's ``clk`` flops are spread over the chains
that run through the partitions, so that every ``clk`` chain holds 851 or
852 flops, against 1,843 for the longest chain of release 1.1.

Symmetric output range (release 2.1)
------------------------------------

Release 2.1 is the first change after release 2.0. Up to release 2.0 the
corrected code saturated to [-8192, 8191], so a waveform driven into the
clip was cut one LSB deeper on its negative side than on its positive side,
and that difference adds an even-order term to the output. Release 2.1
limits the corrected code to [-8191, 8191] (``sat14s`` in the interface
document, section Sample path), so a clipped waveform is clipped at the
same magnitude on both sides. Where release 2.0 gives -8192 on
``cor_code``, release 2.1 gives -8191, and every other code is unchanged.

The change lies in the partition's output stage alone. The capture memory
copies the output register, so its corrected codes follow. The product
terms keep their own saturation to [-8192, 8191], which the engine's terms
share. Latency, throughput, the register map, the reset behaviour and the
scan chains are those of release 2.0.

Speed grade (release 3.0)
-------------------------

Release 3.0 is a 1.25 GHz grade of release 2.1 for a 10 GS/s DAC. The
block still runs at the DAC rate divided by eight, so ``clk`` has a period
of 800.0 ps, with the same uncertainties (27 ps setup, 8 ps hold) and 5%
OCV. Everything else that the targets name stays as it is: ``hclk``, scan
shift at 100 MHz, the port delays, the latency limit of 13 clocks, the
slot grid, the clock insertion and skew limits and release 2.0's compact
outline (section Compact outline), which grows only by 1.08 um of
partition width (below). Both levels are built again from RTL, with
release 2.1's symmetric range in the RTL rather than in metal.

The plan rests on a budget run (run record speed_grade_1), in which
release 2.1's routed levels were timed at 800 ps on their sign-off
parasitics, and on a trial that built the unchanged RTL again at 800 ps.
The partitions closed when synthesis was given the new period, with the
symmetric range written as RTL instead of release 2.1's metal-only gates,
and the spine's stations and the ports closed by sizing and the Vt mix.
The engine did not: sizing left it 59 to 98 ps short, on its adders, term
product, reciprocal and multiplier operand selects. The engine therefore
gets pipeline stages, and nothing else does.

Sample path at 800 ps
~~~~~~~~~~~~~~~~~~~~~

The sample path keeps its 12 stages, so the latency stays 12 clocks on
all eight phases. The table gives the worst setup slack into each stage at
800 ps, flat at SS, first on release 2.1's layout (budget run) and then on
release 3.0's (its sign-off netlists and parasitics, commit 995a00c). On
release 2.1's layout the corrector's stages were 51 to 87 ps short, on
release 2.1's metal-only bit-0 logic and the multipliers' final adders.

.. list-table::
   :header-rows: 1

   * - stage
     - clocks
     - path into the stage
     - release 2.1 layout
     - release 3.0 layout
   * - N
     - 1
     - ``in_code`` and ``in_valid`` (355 ps input delay) into the north
       port registers
     - +1.4 ps
     - +102.2 ps
   * - T
     - 1
     - window bus from N to the row taps, row 3 (the far pair)
     - +105.9 ps
     - +110.8 ps
   * - R1 to R8
     - 8
     - row tap into the partition, then its own stages
     - +127.5 ps at the pins, -86.8 ps inside
     - +31.1 ps inside (partition sign-off)
   * - U
     - 1
     - corrected code from the partition to the row return station
     - +44.2 ps
     - +128.4 ps
   * - S
     - 1
     - row return station to the south port registers
     - +558.7 ps
     - +572.3 ps
   * - total
     - 12
     -
     -
     -

The two other port groups on release 3.0's layout: the loopback input
(445 ps input delay, so 355 ps for the block) keeps +56.5 ps into the
south port's registers, and the corrected-code output (400 ps output
delay) keeps +87.6 ps from them.

Station flight times, at SS with the late derate, from the launching
register's clock pin to the capturing register's data pin: the window bus
takes 418.9 ps from N to row 0 and 582.6 ps to row 3, the far pair, whose
path leaves 105.9 ps of its 800 ps after the capture clock's arrival,
uncertainty and setup. The corrected codes take 178.4 ps from row 0's
return station to S and 154.7 ps from row 3's. Every hop keeps one clock,
so no hold-back register is needed and the near pair needs none either.
The thirteenth clock is the reserve for one station only, a mid-spine
station on the window bus to the far pair, should that bus fall short in
the new layout. It would cost one clock on all eight phases alike. The
return path keeps 44.2 ps into the row stations and 558.7 ps to S, so it
gets no reserve, and a miss at a port is closed by placement and buffering
of the port registers, never by a latency stage.

The partition's port budgets follow the period: the partition keeps 30% of
it on each side of every port, 240 ps, and the spine the other 70%,
560 ps. Both levels count a port budget from their own mean clock arrival
at the registers, so the clock insertion lies outside it, and the
partition's 240 ps hold only the clock-to-output delay and the wire to the
pin (or the wire and setup). The code inputs kept only 1.4 ps of their
445 ps after the 355 ps input delay, so the north port's registers stay at
the spine's north end, next to the pin field, as in release 2.0, and the
new layout's figures for all three port groups are in the table above.

Engine at 800 ps
~~~~~~~~~~~~~~~~

The engine's units get more stages, and its sequencer moves every start
clock and delay-matching register with them. The arithmetic is that of
release 2.1 bit for bit, only later.

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.1
     - release 3.0
     - what the new stage holds
   * - add (``fp24_add``)
     - 2
     - 3
     - compare and swap with the alignment shift, then the add alone, then
       normalise and round
   * - reciprocal (``fp24_recip``)
     - 3
     - 5
     - the Newton step's correction term, its two half-products and their
       add each in a stage of their own
   * - term product (``rls_term``)
     - 2
     - 4
     - the operands registered, the product in two halves, rounding and
       conversion apart
   * - multiply (``fp24_mul``)
     - 2
     - 2
     - operand selects registered one clock ahead, as one-hot AND-OR gates
   * - memory word written after its read
     - 8
     - 9
     -

The scalar steps stay three clocks apart. The running sum
``alpha_(j+1) = alpha_j + v_j f_j`` is a recurrence through A2, and with a
three-stage adder its result returns exactly when the next step needs it,
so A2 takes its own result straight back through a 2:1 multiplexer. A
step's operations move to R on T + 7, M3 on T + 12, M2 on T + 13 and
T + 14, M3 on T + 16, and the new d'_j is stored on T + 18, so each unit
still works on a different clock of every three. The first pass keeps the
model's order of summation: it leaves a free read clock ahead of each pair
of words, which costs 18 clocks at K = 14. In the second pass the gain is
written back on D + 5, so a record takes at least four clocks instead of
three.

.. list-table:: Start clocks, counted from ``cmd_update``
   :header-rows: 1

   * - K
     - S
     - Q
     - W
     - first coefficient
     - ``coef_swap``
   * - 8
     - 21
     - 55
     - 84
     - 96
     - 104
   * - 12
     - 39
     - 85
     - 136
     - 148
     - 160
   * - 14
     - 53
     - 105
     - 170
     - 182
     - 196

The slot control issues ``cmd_update`` on S + 8, so an engine event on
the engine's clock c issues on S + 8 + c and reaches the partition four
clocks later. At K = 14 the first coefficient issues on S + 190 and is
written on S + 194, and the swap issues on S + 204. ``busy`` falls on
S + 205, so the update takes 205 clocks of its 256-clock slot (release
2.1: 170) and leaves 51 clocks of margin. Every edge of the slot table in section Slots from
``S + 159 + k`` on moves 35 clocks later: coefficient k is written on
``S + 194 + k``, the update ends on ``S + 205``, the bank select changes on
``S + 208``, and the first word corrected with the new coefficients is the
one that N samples on edge ``S + 204``. Because the swap comes 35 clocks
later, a loopback round trip of up to about 1,665 clocks still gives an
update in every slot. The receiver's path is fixed in time, not in clocks,
so the limit is better read as 1,332 ns, where release 2.1 allowed about
1,700 clocks of 888.8 ps, 1,511 ns. A system whose round trip lies between
the two gets an update in every slot at 1.125 GHz and in fewer slots at
1.25 GHz, never a stale one. The engine holds 4,314
registers where it held 3,829.

Outline
~~~~~~~

The grade starts from release 2.0's floorplan, grid and clock scripts. Its
partition netlist is 2% larger at 800 ps (19,651 cells in synthesis
against 19,261), and repair upsizes more, so release 2.0's core of 2,004
sites by 296 rows came out at 54.53% utilization after routing, beyond the
54% within 0.3 points of section RTL freeze and outline. The core is
therefore 20 sites (1.08 um) wider, 2,024 sites, which gave 53.96%. The
partition's die becomes 110.9 x 81.0 um (8,984 um2, within the 9,000 um2
limit) and the top's 274.0 x 356.4 um (97,652 um2, 1.30 times as tall as
wide), with the spine, the channels, the pin fields and the bump grid
unchanged. The M9 straps keep their pitch from the core's west edge, so
every bump's source points stay where they were.

Clock tree
~~~~~~~~~~

The grade keeps release 2.0's tree and its budgets (section Clocking):
at most 270 ps from the clock port to a partition clock pin and 260 ps
inside a partition. Release 2.0's flat insertion was 422.4 ps against the
595 ps limit, with 44.1 ps of skew. The period does not enter either
figure, so the tree needs no change, and the 172.6 ps left below the limit
stay unused. The clock arrival still counts into every port budget, since
the port registers must sit within 30 ps of their level's mean arrival.

Also in release 3.0
~~~~~~~~~~~~~~~~~~~

Two changes that need new base layers ride on this release. Both reset
synchronizers' test bypass is built from kit cells (an inverter and an
AO22) behind the wrapper ``reset_bypass``, which synthesis keeps as
written, so that with ``scan_mode`` low the asynchronous reset stops
inside the AO22 and reaches the domain only through the synchronizer's
two flops. INFO's version field reads 0x30, with the release (3) in the
high nibble and a metal revision (0) in the low one, set by four tie cells
(``revision_ties``) that are placed beside a spare cluster of the spine,
so that a metal-only change can rewire them to the spare's TIEHI.

Power recovery (release 3.1)
----------------------------

Release 3.1 is release 3.0's function at 800.0 ps (section Speed grade)
with its power brought back to release 2.1's: at most 26.50 mW for each
partition and 252.5 mW for the block, in the same workload, window and
corner as release 3.0's figures (29.0 mW and 279.8 mW), so that one supply
and thermal design serves both grades. The two power limits are the
release's own targets and stand as goals in its sign-off configurations
beside the 800 ps period. Every other target of release 3.0 stays, and
release 2.1 remains the 1.125 GHz grade as it was built.

The plan rests on a budget of release 3.0's sign-off (run record
power_1). In each partition 13.0 of the 29.0 mW are the two SRAMs: the
specification's 3 mW each, 3.36 mW each on the macro's clock pin and
0.27 mW on their other pins. The macro's model charges 1.345 pJ for every
clock edge, whether or not ``ce_in`` is high, and the workload enables the
capture SRAM on no clock at all and the history SRAM on 6.3% of them. All
SRAM figures here are estimates from that model. The partitions' other
16.0 mW are spread over the terms (5.4 mW), the products (6.8 mW) and
the rest of the sample path, whose flops change on 27% (products) to
43% (terms) of their clocks.
The block's limit is the one that binds. The spine keeps its 47.8 mW,
so the eight partitions must come down by 27.3 mW together, 3.41 mW each,
more than the 2.49 mW that each needs for its own limit. The plan closes
that gap by stopping the SRAM clocks between accesses, and nothing else in
the design changes.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each partition SRAM gets a clock gate of its own (``clock_gate``, an
``ICGx1`` in the RTL), enabled by the net that already drives the macro's
``ce_in``. The gate latches its enable while ``clk`` is low, so its output
rises on edge k exactly when ``ce_in`` is high just before edge k, which is
the edge on which the macro accesses. The macro therefore reads and writes
on the same edges as before, and on every other edge it holds its output
where release 3.0's model made it undefined.

.. list-table::
   :header-rows: 1

   * - gate
     - enable (the macro's ``ce_in``)
     - test enable
     - enable slack at 800 ps (SS)
   * - ``u_capture.u_memory_gate``
     - ``write_now`` (busy on an odd pair) or ``read_request``
     - ``scan_en``
     - 191 ps
   * - ``u_history.u_memory_gate``
     - ``store_r1``, or a read (``read_r1`` or a waiting read) with no
       store on the port
     - ``scan_en``
     - 260 ps

Both enables come from registers through at most two gates. The capture's
read request starts at the register slice, whose flop drives a long net
(its clock-to-output is 154 ps at SS), so its path is the longer. The
slacks are from the routed partition that release 3.1 builds, at SS with
the constraints' 5% derate and 27 ps uncertainty. The gate's clock comes
one stage ahead of the leaf buffers (below), so its enable has that much
less time than a flop's D pin.

Only the macro is on these gates, so no register depends on them. Their
enables have no reset term, unlike the gates of release 3.0, because a
reset must not access the SRAM and the macro holds no state that a reset
sets. A read's data is used only on the clock after its access (the
history's ``hist_code`` and ``hist_code_ok`` load on ``read_done``, and the
register slice loads the capture's read word into ``reg_rdata`` on the
clock after the access), and the held output changes nothing there.

In scan shift ``scan_en`` forces both gates on, so the macros see every
shift clock as before, with ``ce_in`` as the chains leave it. The macros'
contents stay undefined after a scan test. The scan flops that drive the
gates' enables control them, but nothing behind a gate is a scan flop, so
the chains do not observe the gates (below).

The clock tree keeps release 3.0's structure. The SRAMs' clock pins are
held back from the tree as before, and the gate takes the SRAM's place.
Placement would leave the gate by its enable logic, up to 45 um from the
macro, where an ``ICGx1`` gave the macro a 380 ps slew against the 320 ps
limit, so the layout moves each of these gates beside its macro's clock
pin and sizes it to ``ICGx4``. Release 3.0 drove each SRAM from a clock
buffer of its own on the parent net of the nearest leaf buffer. The gate
takes about 75 ps at SS into the macro's pin, against 25 ps for a leaf
buffer, so on that buffer the SRAM's clock came at 228 ps at SS, and on
the parent net itself at 216 ps, where the flops' came from 135 ps. The
gate's clock pin therefore goes one stage higher, on the net that drives
that parent, with no buffer of its own. The SRAMs' clocks then arrive
within the flops' range (134 to 177 ps at SS, 72 to 101 ps at FF), the
hold slack into the macros is 13 ps at FF, and the read paths out of them
keep 195 ps (capture) and 357 ps (history) of setup slack at SS.

Expected saving (model estimates): 3.36 mW on the capture SRAM and
3.15 mW on the history SRAM, 6.5 mW a partition and 52 mW for the block,
against the 3.41 mW and 27.3 mW needed. The plan holds as long as the
saving is at least 52% of the model's. The change adds two gates a
partition and removes the two SRAM clock buffers of release 3.0, so the
cell count stays. The gates' own power is in the measured figure. The
saving rests on the macro model's clock-pin energy. A compiled SRAM that
stops its own internal clock when not enabled would draw less than the
model on idle clocks, and the saving on it would be smaller.

The sign-off's power check takes every pin's activity, clock pins
included, from the workload run on the routed netlist, so the gated
clocks count at the rate that the workload gives them, not at the
clock's. On the first routed partition the history SRAM's clock pin
toggled on 6.26% of the clocks and the capture SRAM's on none.

Scan test sees the gates' enables only through the macros' ``ce_in``,
as release 3.0 saw the enable logic. A stuck-at fault on a gate's enable
or test-enable pin, its latch or its output is not observed by the
chains, which the verification document lists.

Classes not taken
~~~~~~~~~~~~~~~~~

The gap does not need the other classes of the budget, so they stay for a
later release. Their expected savings are in the run record.

* The engine's four 128x64 1R1W SRAMs (the kit's register files) run on
  the engine's gated clock, on 52.7% of the clocks, while they read on
  6.1% and write on 4.9%. Gates of their own on each one's read and write
  clocks would save about 12.7 mW (a model estimate).
* The sample path's flops (terms and products) are clocked on every cycle.
  Their values change on 27% to 43% of the clocks, but they are the
  pipeline of every sample, with no enable to gate them by.
* Downsizing and Vt recovery: the SLVT share is 7.9% in the partition
  and 18.0% in the spine, against the 28% limit, and leakage is 0.3 mW a
  partition.
* The clock tree costs 1.7 mW a partition and 4.3 mW in the spine.
