Release 1.1 ECO: getting to a signed-off ECO top
=================================================

The ECO fixes two defects of release 1.0 on its routed top (design review,
T4 and T5). ``make route-eco`` reads the routed top of release 1.0 with the
parasitics that its sign-off extracts (``signoff run --only parasitics``),
edits the netlist as the patched RTL asks, places only the new cells with
every other cell locked, removes the wires of each net whose pins changed,
routes incrementally, fills, connects the supplies and writes the database.
The stock flow's final report and GDS merge then finish it
(``eco/release_1_1.tcl``; the stage takes about 25 seconds).

The ECO is all-layer. Release 1.0 has no spare cells, so the new cells go
into the rows where fill stood, and the base layers change under them. A
metal-only version would have needed spare cells placed in release 1.0
before fill: for this patch at least two OR2 near the AHB slave's output
and hold gate, and 28 scan flops with 28 inverters near the loopback
alignment's candidate registers, with their inputs tied. The ECO would
then have rewired them on the metal and via layers only, and its
``[frozen]`` table would have kept ``base_layers`` as well.

What the patches need
---------------------

.. list-table::
   :header-rows: 1

   * - edit
     - cells
     - nets whose pins change
   * - ``hreadyout`` = accepting OR NOT ``hresetn``: an OR2 in front of the
       hreadyout output buffer, fed by the existing inverter of the hresetn
       input buffer
     - 1
     - 3
   * - accepting ignores ``early_held`` while ``hrst_n`` is low: an OR2 of
       NOT ``hrst_n`` (the scan-mode reset mux's output) on the
       ``early_held`` input of the hold gate
     - 1
     - 3
   * - a second register for the candidate's error and tag: 28 scan flops
       (``u_align.selected_error[*]``, ``u_align.selected_tag[*]``) on the
       candidate registers' clock nets and scan enables, each just ahead of
       its candidate register in the scan chain, with an inverter to the
       candidate's D (the flops have QN only)
     - 56
     - 134
   * - all, as the sign-off command's frozen check counts them
     - 58 added, 0 removed, 0 moved, 0 resized
     - 157 rerouted

The router also moved a few wires of 17 neighbouring nets. The fill under
the new cells (110 fill and decap cells) was taken out and 111 were put
back in the gaps. The frozen check passed ports, pins, pin order, outline
and placement with no change.

How it got there
----------------

1. The first ECO had one OR gate for ``hreadyout``. A bench run written
   for the defect (``hreset_hold``) then showed that a one-edge
   ``hresetn`` pulse can leave the second hold flop set into the next
   release, so the patch gained the second OR gate.
2. The first sign-off run failed to read the netlist: a new gate and its
   output net had the same name (``eco_tested_kept_0``), which Verilog
   forbids. Nets now get names of their own.
3. The first fix for the loopback error compared the kept tag with the
   tested one (16 gates). Its bench run showed that a receiver that always
   returns a phase's error on S - 5 would leave that phase idle in every
   slot, so the fix became the second register stage (56 cells).
4. With a fresh resynthesis of the patched RTL as the reference, the
   sign-off equivalence check was still running after 40 minutes, twice.
   The resynthesis now builds its operators as release 1.0's synthesis
   did, and the check passed in 32 seconds.
5. The first whole sign-off of the ECO top failed bench, gate-level
   simulation, coverage and mutants, because the patched bench read the
   frozen case files from the project's root and found no ``trials`` or
   ``error_edge`` case. The bench's case folder became a define that the
   copy's design file sets (``eco/case_folder.patch``).

In that failed run every layout and timing check passed (slack, clocks,
electrical, frozen, equiv, rtl, structure, crossings, LVS, routing, power
and IR); DRC did not finish before the run was stopped.

The passing run
---------------

``make signoff-eco SIGNOFF_FLAGS=--record`` on the working build then ran
every check of the ECO top in 26 minutes and wrote the ECO top's figures
to ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    figures: ... cells_added=58 cells_removed=0 cells_resized=0
    cells_moved=0 nets_rerouted=157 ... setup_slack_ns=0.035601
    hold_slack_ns=0.006728 ...
    SIGNOFF PASS greenfinch_dpc_eco: 30 passed; not applicable: antenna,
    rebuilt, faults, record

Slack before (the release 1.0 top's sign-off in ``release_1``) and after
(this run), from ``scripts/slack_table.py``. Only the paths through the
new logic moved. The new port-to-port path from ``hresetn`` to
``hreadyout`` sets the shift mode's output slacks, and its hold at FF
(+6.7 ps) is now the top's worst hold.

.. list-table::
   :header-rows: 1

   * - check, mode, corner
     - before (ps)
     - after (ps)
   * - setup, func, SS
     - +35.6
     - +35.6
   * - setup, func, FF
     - +266.1
     - +267.3
   * - hold, func, SS
     - +42.1
     - +42.1
   * - hold, func, FF
     - +10.1
     - +10.1
   * - setup, shift, SS
     - +6255.3
     - +6091.3
   * - setup, shift, FF
     - +6557.9
     - +6484.1
   * - hold, shift, SS
     - +42.1
     - +42.1
   * - hold, shift, FF
     - +10.1
     - +10.1
   * - output setup, shift, SS
     - +6547.9
     - +3554.3
   * - output hold, shift, FF
     - +13.4
     - +6.7

The project's own checks on the ECO top passed on the same build: flat
timing on the sign-off's netlists and extraction (func SS/FF setup +35.6
and +258.2 ps, hold +30.5 and +10.1 ps; shift hold +30.5 and +6.7 ps; no
register unclocked), flat clock (insertion 379.1 ps, skew 39.3 ps), 37 of
37 scan chains (chains 34 and 35 are 12 and 16 flops longer), the target
checks (205,112 placed cells, SLVT 6.54%, channels 10.21 um, aspect 1.30)
and the four-state reset check on the patched copy (1,072 ``clk`` and 381
``hclk`` checks, none unknown).

.. image:: ../doc/images/greenfinch_dpc_eco_routed.png
   :width: 280

The routed ECO top looks as release 1.0 does at this scale. The new cells
stand beside the AHB slave's output buffer at the north edge and beside
the loopback alignment's candidate registers in the spine.
