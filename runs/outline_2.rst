Compact outline: the trials behind release 2.0
===============================================

The compact derivative started from the plan in the specification (partition
about 110 x 81 um, spine about 50 um, die about 272 x 356 um). Every trial
below ran the whole flow on 8 threads unless stated, and was judged at
placement and global route before its detailed route was read. Slack at
placement is the flow's estimate with ideal clocks before repair, and after
the clock tree the flow's own estimate; sign-off figures are the command's.

Partition: SRAMs on their side
------------------------------

The first compact partition laid both SRAMs on their side (R90 and R270) in
the two west corners. Global routing stopped at once::

    [ERROR DRT-0073] No access point for u_capture.u_capture_ram.u_macro/rd_out[0]
    (fakeram_256x64). 266 pins have none ... 131 pins of blocks lie on no
    track of their layer (place_macro puts them on tracks), or fixed metal
    shuts them in.

On its side a macro's M4 pins can only be left through a via, and the kit's
abstract obstructs M4 up to the pin edge. A copy of the abstract with the
obstruction and supply bars ended 0.24 um short of the pin edge let the
partition route with no violation, and its own sign-off passed (setup
+36.7 ps, hold +10.4 ps). The first full sign-off of a compact top then
failed DRC on the partition's SRAMs::

    fail rule/M4.W.3: 640 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (271.81, 345.43) ... stock blocks have none

Turned on its side, an SRAM's M4 bars and pins run across M4's single
direction on this kit, and a real memory would do the same, so the SRAMs
went back upright. They now stand back to back against the south edge with a
16 um bay in front of the capture memory's pins, and the partition placed,
routed and signed off at 54.02% utilization with no other change.

Top: spine width and the M6 straps
----------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - spine (um)
     - die (um2)
     - placed WNS (ps)
     - after tree (ps)
     - overflow (edges)
     - detailed route
   * - A
     - 50.0
     - 96,883
     - -102.3
     - +25.4
     - 119
     - 12 violations after 13 minutes, all beside the west partitions' pin
       edges
   * - B, with a 3.5 um soft keep-out beside each pin field
     - 56.0
     - 99,020
     - -261.6
     - +27.4
     - 114
     - 11 to 42 violations for 40 passes at the same places, stopped
   * - C, spine M6 straps held 1.5 um off the partitions
     - 56.0
     - 99,020
     -
     - +5.6
     - 130
     - no violation after 5 passes, 7 s
   * - D, as C (4 threads)
     - 50.0
     - 96,883
     -
     - +23.2
     - 18
     - no violation after 5 passes, 23 s
   * - release 2.0 (C's straps, upright SRAMs, no keep-out)
     - 50.0
     - 96,883
     - -179.9
     - +5.5
     - 104
     - no violation after 5 passes, 8 s

Trial A's violations were shorts on M6 and M7 within 0.4 um of the west
partitions' east edge (x = 110.5 to 110.9 um), for example::

    violation type: Short
        srcs: net:_08193_ inst:u_corr6
        bbox = (110.5170, 72.0000) - (110.9160, 72.0320) on Layer M6

They were first read as crowding where the pin fields meet the spine's cells,
so trial B widened the spine by 6 um and kept global placement off a strip
beside each pin field. Its router stalled at the same places, and its last
markers named an unnamed object on M6 at x = 111.02 um. That is where the
spine's M6 straps began, 0.104 um from the partitions' pin edge (release
1.0's began 1.3 um away). Any pin whose track ran beside a strap end was shut in. A 1.5 um
halo on the partitions' macro grid moved the straps' ends to 114.9 um, and
trial C routed clean. Trial D then showed that the planned 50 um spine routes
too, so release 2.0 keeps it, without the keep-out, which had not helped.

The overflow is one track on each edge named, around the register files and
the engine at mid-height, and the router cleared it. Placed slack is worse
than release 1.1's (-27 ps), because the engine is spread over a narrower
spine (its middle 90% of cells spans 272 um of height at 50 um, 150 um at
91 um), and repair after the clock tree recovers it.

Sign-off of trial C
-------------------

Trial C's top was signed off in full, and besides the DRC above it failed
four checks, each mended in release 2.0:

- Output hold in shift mode at FF, -11.3 ps from ``hresetn`` to
  ``hreadyout``, and, once that was mended with a delay cell ahead of the
  port, hold at ``u_ahb.state`` through the reset bypass (-7.5 ps). The
  flow's constraints hold ``scan_mode`` low and don't time the port-to-port
  path, so repair never saw either. One delay cell behind ``hresetn``'s input
  buffer mends both. The first fix, a cell ahead of the output port, left a
  net of the port's name on its input, which the written netlist read as a
  loop and a second driver, and the workload failed on the final netlist.
- Equivalence and rtl: the 32 partition scan inputs now come from spine
  flops, not from the ``scan_in`` ports. The compact top's configuration
  holds those pins in functional mode, where only scan_en high reads them.
- Crossings: 71 paths from ``hresetn`` into the AHB slave's registers. The
  patched RTL's ``hreadyout`` shares an inverter of ``hresetn`` with the
  clock domain's reset bypass, and synthesis built the bypass as one OA222
  with the consensus term (!hresetn | stage 2). With ``scan_mode`` low that
  term only repeats the synchronizer's output, but the search follows it.
  Release 1.1's netlist, edited by hand, has no such term. The crossing is
  listed as structural with its reason; keeping the bypass net apart in
  synthesis (``ahb_rst_n`` held) left the gate as it was.

Clock tree
----------

The first compact top that passed sign-off failed the project's flat clock
check. Its tree, built without a skew bound, spread the partition clock pins
over 44.1 ps (budget 20) and put the spine's sinks up to 33.9 ps from the
partitions' mean (budget 30). Each trial below changed only the clock tree
step and was judged by the flat clock check on the sign-off command's
extraction (``--only parasitics``), at SS with the late derate.

.. list-table::
   :header-rows: 1

   * - trial
     - insertion (ps)
     - skew (ps)
     - port to partition pin (ps)
     - pin spread (ps)
     - spine offset (ps)
   * - no skew bound
     - 
     - 
     - 
     - 44.1
     - 33.9
   * - ``-max_skew 30``
     - 
     - 
     - 232.0
     - 22.9
     - 26.6
   * - ``-max_skew 20``, and 25 with the same figures
     - 440.5
     - 47.7
     - 276.4
     - 7.7
     - 25.4
   * - 25, no delay buffer, SRAM clock buffers beside their parent's driver
     - 429.7
     - 45.7
     - 256.8
     - 8.3
     - 34.8
   * - 25, no delay buffer, a branch for the SRAMs amid their pins
     - 440.0
     - 60.7
     - 255.6
     - 11.6
     - 45.5
   * - 25, the branch beside the parent's driver, BUFx12f at the SRAMs,
       BUFx4f partition drivers
     - 433.5
     - 44.1
     - 261.9
     - 11.2
     - 32.2
   * - release 2.0: as the last, with BUFx3 partition drivers
     - 422.4
     - 44.1
     - 251.5
     - 6.5
     - 27.8
   * - budget
     - 595
     - 100
     - 270
     - 20
     - 30

A bound of 20 ps lined up the partition pins, but each pin then sat behind
five tree buffers and release 1.0's delay buffer, 6 ps over the port budget.
The partitions' flops were already 10 ps after the spine's bulk (mean
418.2 ps against 407.9 ps), and every spine sink after 418 ps sat under one
parent net of the engine's gated tree. All eight register file clock
buffers had been hung on that net, so its wires to them slowed it and its
leaves::

    clkbuf_4_0__f__08557_/Y   fanout 14   52.5 fF   37.9 ps
    clkbuf_leaf_0__08557_/Y   fanout 12   18.4 fF   55.2 ps
    u_engine.g_row[0].u_rf.u_macro/rclk             440.5 ps

Moving the buffers next to the parent's driver unloaded the net, but the
buffers then drove 40 to 70 um of wire into 25 fF pins. A branch of their own
placed amid the pins lengthened the net above it instead. The branch that
stayed stands beside the parent's driver and feeds one BUFx12f at each pin,
so only the two register files furthest south (rows 0 and 2, 40 um from the
branch) still arrive 10 to 15 ps after the spine's flops.

Without the delay buffer the partitions came 14 ps ahead of the spine's
mean, so the leaf that drives each partition clock pin, which drives
nothing else, was given a weaker cell. BUFx4f moved the partitions about
6 ps later, close to the 7 ps that the Liberty tables give. BUFx3 was
expected to add another 4 ps. In that run the partitions' mean came out
6.7 ps earlier instead, and the spine's earliest sinks 11.8 ps earlier,
whose cause has not been traced. The spine offset passes there with 2.2 ps to spare, which is
thin. The layout repeats exactly at the pinned thread count, and the
release run's flat clock check judges it again.

Not tried
---------

A spine narrower than 50 um, and channels other than 10.08 um. At 50 um the
spine's content fills about a third of its area, so the die could shrink
further, but the die target is met with 3.1% to spare and the engine's
placed slack already pays for the narrower spine.
