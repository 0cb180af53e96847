Flat timing on the sign-off's extraction, with the gated registers clocked
==========================================================================

The release 1.0 layouts of both levels were timed flat again, on the outputs
of the clean-checkout sign-off of commit 0c87a1b (``release_1``): each
level's netlist as the sign-off wrote it (``layout/final.v``) and its own
extraction (``parasitics/SS.spef`` and ``FF.spef``, each read at its
corner), under the top's func and shift constraints at SS and FF. Two
things changed in the flat run. It now counts the registers that no active
clock edge reaches and fails on any that are not listed with a reason, and
it reads the kit's sequential Liberty with the clock gates' open-gate arc
mended, so that shift mode times the registers behind the gates.

Registers behind the clock gates
--------------------------------

In release 1.0 the flat run left 7,729 of the 30,764 registers (SRAMs
included) unclocked in shift mode, and still passed. They are all behind
the three ``ICGx1`` clock gates: 448 flops in each partition's coefficient
banks and 39 in its capture path (487 a partition), and 3,829 flops and
the four register files of the engine in the spine. Func mode had none.

The gates themselves are sound. In both netlists ``SE`` comes from the
buffered ``scan_en`` and ``ENA`` from logic, and nothing is tied. The case
value does not make ``GCLK`` or the gate's clock pin a constant (in the
smallest case below, OpenSTA's logic value stays X on both). The cause is
the kit's Liberty of the ICG cells together with the default-arc rule of
Liberty, which OpenSTA follows.
Between ``CLK`` and ``GCLK`` the cell has three timing groups: a falling
arc with ``when : "(ENA) + (!ENA * SE)"`` (gate open), a falling arc with
``when : "(!ENA * !SE)"`` (gate closed), and a rising arc without a
condition. OpenSTA treats an arc without a condition beside conditional
ones as the default arc, and disables it as soon as one of the conditions
is known to be true. With ``scan_en`` held at 1, the open-gate condition is
true, so the rising arc goes and only the falling edge of the clock leaves
the gate. Holding ``ENA`` at 1 does the same. The smallest case
(``tests/cases/icg_open_gate``: one gate, one flop, the kit's slow RVT
sequential library, ``scan_en`` at 1) shows it::

    gate CLK GCLK constant SE=1
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.50:15.35
    (clk v) r ---:--- f 5014.40:5015.08
    RISING flop/CLK none

So the rule that an ICG whose ``ENA`` or ``SE`` is held at 1 passes no
rising edge in OpenSTA holds for this kit's Liberty, but the timer is only
applying the library's own conditions. The sign-off's timing reads copies
of the nine sequential libraries in which exactly that open-gate
``when`` line of each of the ten ICG cells is blanked, and nothing else
differs. The flat run (``scripts/flat_liberty.tcl``) now makes the same
change in a temporary copy before reading it. It checks that it found one
such arc for every clock gate cell, and its copies are byte for byte equal
to the sign-off's. With the condition off, the open gate has two default
arcs, the closed-gate arc's condition is false in shift, and the rising
edge arrives at the flop at 14.5 to 15.4 ps. A closed gate (``ENA`` and
``SE`` both held at 0) still passes no rising edge, and the new check
reports its registers.

Run with the kit's Liberty as it stands, the new check fails as it
should::

    shift    slow       6255.3        0.0       44.2        0.0       7729
      unclocked in shift at slow: u_corr0/u_capture.busy$_SDFFE_PP0P_
      ...
    flat timing: FAIL

.. list-table:: Flat results, release 1.0 run against this one
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - unclocked registers
   * - func
     - SS
     - 25.6, now 35.6
     - 29.3, now 30.5
     - 0, now 0
   * - func
     - FF
     - 258.8, now 257.4
     - 9.8, now 10.1
     - 0, now 0
   * - shift
     - SS
     - 6243.6, now 6255.3
     - 43.7, now 30.5
     - 7,729, now 0
   * - shift
     - FF
     - 6552.6, now 6557.9
     - 11.8, now 10.1
     - 7,729, now 0

TNS is 0 everywhere. The worst shift hold path is now the one that func
mode already had, from a coefficient product register to the coefficient
banks inside each partition (``u_corr0/u_coef_banks.bank1[104]``, 30.5 ps
at SS, 10.2 ps at FF), which was unclocked in shift before. With the
mended Liberty but the flow's own netlists and SPEF, func was unchanged
and shift hold came to 29.3 and 9.8 ps.

Flat timing against the sign-off
--------------------------------

On the sign-off's extraction, every worst path of both levels' sign-off
comes out the same flat to 0.1 ps, except where the constraints differ by
design: a partition's port budgets and the top's port reference. The table
gives, for each level, the sign-off's worst path and the flat slack at the
same endpoint (for a partition, the worst of its eight instances).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - level, worst endpoint in its sign-off
     - sign-off (ps)
     - flat (ps)
     - difference (ps)
   * - func, SS
     - setup
     - top, ``u_engine.u_recip.s2_estimate[14]``
     - 35.6
     - 35.6
     - 0.0
   * - func, SS
     - setup
     - partition, ``u_coef_products.g_product[8].product[29]``
     - 35.9
     - 35.9
     - 0.0
   * - func, SS
     - hold
     - top, ``u_engine.tag[3][7]``
     - 42.1
     - 42.1
     - 0.0
   * - func, SS
     - hold
     - partition, ``u_inputs.win_valid_r1[1]`` from ``win_valid[1]``
     - 29.1
     - 109.8
     - +80.7 (port budget)
   * - func, FF
     - setup
     - top, ``u_south.lb_phase_q[1]`` from ``lb_phase[1]``
     - 266.1
     - 257.4
     - -8.7 (port reference)
   * - func, FF
     - setup
     - partition, ``u_inputs.win_hist_we_r1`` from ``rst_n``
     - 139.0
     - 619.2
     - +480.2 (port budget)
   * - func, FF
     - hold
     - top, ``u_ahb.pending_addr[10]``
     - 10.1
     - 10.1
     - 0.0
   * - func, FF
     - hold
     - partition, ``u_inputs.reg_addr_r1[8]`` from ``reg_addr[8]``
     - 9.5
     - 71.4
     - +61.9 (port budget)
   * - shift, SS
     - setup
     - top, ``u_ahb.cross_wdata[28]`` from ``hresetn``
     - 6255.3
     - 6255.3
     - 0.0
   * - shift, SS
     - setup
     - partition, ``u_inputs.coef_swap_r1`` from ``rst_n``
     - 2784.7
     - 9570.2
     - +6785.5 (port budget)
   * - shift, SS
     - hold
     - top, ``u_engine.tag[3][7]``
     - 42.1
     - 42.1
     - 0.0
   * - shift, SS
     - hold
     - partition, ``u_inputs.win_valid_r1[1]`` from ``win_valid[1]``
     - 29.1
     - 109.8
     - +80.7 (port budget)
   * - shift, FF
     - setup
     - top, ``u_ahb.cross_wdata[28]`` from ``hresetn``
     - 6557.9
     - 6557.9
     - 0.0
   * - shift, FF
     - setup
     - partition, ``u_inputs.win_hist_we_r1`` from ``rst_n``
     - 2872.4
     - 9730.4
     - +6858.0 (port budget)
   * - shift, FF
     - hold
     - top, ``u_ahb.pending_addr[10]``
     - 10.1
     - 10.1
     - 0.0
   * - shift, FF
     - hold
     - partition, ``u_inputs.reg_addr_r1[8]`` from ``reg_addr[8]``
     - 9.5
     - 71.4
     - +61.9 (port budget)

The flat run's own worst hold path (``u_corr0/u_coef_banks.bank1[104]``,
30.5 ps at SS) has 30.5 ps in the partition's sign-off too. Each remaining
difference over 2 ps was traced by timing the path both ways and comparing
it arc by arc:

* Port budget. A partition's worst paths start at its input ports, where
  its sign-off puts the budgeted input delay (0 ps for hold and 70% of the
  period for setup, from the mean clock arrival). Flat, the same endpoint
  is reached from the row station's register, whose real path fits the
  budget by the margin in the table. For ``win_valid_r1[1]`` the row's
  flop launches at 296.8 ps and the code reaches ``u_corr0``'s input
  buffer at 407.5 ps. These rows are not a disagreement.
* Port reference. ``lb_phase[1]`` differs in one line only, the input
  external delay (654.8 ps in the sign-off, 663.4 ps flat). The top's port
  delays count from the register nearest the mean clock arrival, and flat
  that mean takes in the partitions' registers (203.6 ps at FF, reference
  ``u_corr1/u_coef_banks.bank0[175]``), while the sign-off sees the spine's
  alone (reference ``u_engine.f_value[6][22]``, 195.2 ps). Every other arc
  agrees within 0.1 ps.

Over all endpoints, the partition's 5,833 internal endpoints agree with
its sign-off within 0.2 ps in every mode and corner. Of the top's 14,500
or so endpoints whose sign-off path stays in the spine, 3 setup and 5 hold
endpoints at SS differ by 2.2 to 3.8 ps, and none at FF. The others that
differ lie on paths to or from a partition, where the top's sign-off uses
the partition's timing view. The top was replayed with that view in
OpenSTA, which gave the sign-off's slacks exactly on paths between
registers, and compared:

* From a partition, up to 4.9 ps better for setup and 17.1 ps worse for
  hold at SS (``u_corr6/hist_code[20]`` to ``u_row3.spine_hist_code[20]``).
  The view's early clock-to-output arc of ``hist_code[20]`` is 258.0 ps,
  against 245.3 ps flat for the partition's clock tree, flop and output
  buffer. The clock delay cell in front of the partition takes 28.0 ps
  with the view's clock pin as its load and 25.5 ps with the real one,
  and the view's output slew moves the next spine cell by 2.0 ps.
* Spine paths beside a partition pin (``u_row2.spine_reg_rdata[0]``, -3.4
  ps hold and +3.8 ps setup). The net of ``rebuffer848`` also drives
  ``u_corr4/reg_addr``, whose view pin loads it with 10.65 fF, against
  10.23 fF of real wire and buffer flat, so that inverter is 2.6 ps faster
  flat. The other seven start at row-station registers of the register
  bus and of the partitions' reset, which reach partition pins as well,
  and were not traced one by one.
* Top ports, up to 17 ps either way. ``scan_out[30]`` has 17.0 ps less
  hold slack flat: 12.6 ps from the port reference and 4.4 ps from the
  view's output arc of ``u_corr7/scan_out[2]``.

The 10.0 ps of the release record is gone, and its cause was the
extraction. On the sign-off's worst path (``s1_product_low[7]`` to
``s2_estimate[14]``), the flow's SPEF gives the 20 data stages 48.9 fF
against the sign-off's 47.8 fF, 7.9 ps more cell delay with the same wire
delay (3.6 ps). It also makes the clock trunk 4.2 ps faster at launch and
3.8 ps at capture, which cancels to 0.1 ps with the CRPR. That path has
27.9 ps on the flow's SPEF. The flow's SPEF also makes a neighbouring path
through ``_38150_`` and ``_54214_`` the worst one at 25.6 ps (36.5 ps on
the sign-off's extraction), with 11.2 ps more cell delay for 3% more load.
Derates and uncertainty were equal in every comparison, and CRPR moved
only with the clock delays it credits.

Flat clock
----------

``make flat-clock`` on the same inputs passed, with the figures moving by
at most 6 ps from the release run on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure (SS, late, derated)
     - release 1.0 (ps)
     - now (ps)
     - limit (ps)
   * - insertion to every flop and macro
     - 374.9
     - 379.1
     - 595
   * - skew over every flop and macro
     - 39.9
     - 39.2
     - 100
   * - clock port to a partition clock pin
     - 221.9
     - 227.8
     - 270
   * - spread of the partition clock pins
     - 6.5
     - 7.5
     - 20
   * - spine sinks from the partitions' mean
     - 24.9
     - 24.5
     - 30

Commands
--------

``make flat-timing`` and ``make flat-clock`` were run with
``TOP_SIGNOFF`` and ``CORRECTOR_SIGNOFF`` naming the sign-off folders of
the release run. Each flat session took about 3 GB.

.. list-table::
   :header-rows: 1

   * - run
     - inputs
     - wall time
   * - release 1.0 flat timing with the unclocked count
     - flow netlists and SPEF, kit Liberty
     - 3 min 40 s (4 sessions)
   * - the same with the mended Liberty
     - flow netlists and SPEF
     - 3 min 35 s
   * - ``make flat-timing``
     - sign-off netlists and SPEF
     - 3 min 35 s
   * - ``make flat-clock``
     - sign-off netlists and SPEF
     - 3 min 9 s
   * - shift with the kit Liberty, to see the check fail
     - sign-off netlists and SPEF
     - 3 min 1 s (2 sessions)
   * - endpoint slacks and path reports for the comparison, and the top
       with the partition's view
     - both
     - about 5 min a session
   * - ``tests/test_flat_sta.py``
     - the project's cases
     - 42 s

``make flat-timing`` without the sign-off's outputs stops at once::

    flat timing: no build/signoff/greenfinch_dpc/layout/final.v; the flat
    runs read what each level's sign-off wrote, so run make
    signoff-corrector signoff-top

Not checked
-----------

The bus plan's timing and write steps were run once on the sign-off's
inputs into a scratch folder (12 minutes for the four sessions) and
worked, but the bus plan, the partition budgets and the generated flat
timing summary in the project were not replaced, so they still show the
release figures on the flow's extraction. That summary compares the flat
worst path with the top's sign-off alone, so it will flag the partition's
coefficient-bank hold path (30.5 ps flat and in the partition's sign-off)
against the top's 42.1 ps. The integration notes' clock tables come from
their own clock run, which still reads the flow's netlists and SPEF. The
hand-off SPEF is the flow's extraction too, which on the worst spine path
is 7.9 ps slower than the sign-off's. The typical corner has no flat run,
latches are not counted by the unclocked check (the design has none), and
nothing checks that the sign-off's outputs are newer than the layouts.
The partitions' and the engine's SRAM paths rest on typical-only views,
so their slacks are estimates.
