Release 3.1: power recovery of the 1.25 GHz grade
==================================================

Release 3.1 is release 3.0's function at an 800.0 ps ``clk`` with its
power brought down to release 2.1's: at most 26.50 mW for each partition
and 252.5 mW for the block, in the same workload, window, corner and
``[power]`` settings as release 3.0's figures. The budget that led here is
run record power_1, and the plan is the specification's section Power
recovery, with design review rows P1 to P9.

It is signed off. ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh
clone of commit 7dcfb20 with an empty build folder and 8 threads for the
layout. It applied the patches to a copy of the sources, synthesized and
laid out both levels, wrote the partition's views, signed off both levels
with their power goals and ran the project's checks with ``RELEASE=3.1``.
It exited 0 after 2,832 s (47 minutes)::

    SIGNOFF PASS corrector_lp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_lp: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults
    goals: power_mw 22.406 (at most 26.5); power_mw 227.39 (at most 252.5)
    flat timing: PASS   (func slow: setup 25.5 ps; func fast: hold 11.6 ps)
    flat clock: PASS    (insertion 366.1 ps, skew 33.9 ps, pin spread 14.8 ps,
                         spine offset 19.0 ps)
    partition utilization: 53.83% (target 54 +/- 0.3%) ok
    SLVT share: 11.26% (partition 9.19%, the top's own cells 19.02%) ok
    widest channel: 10.20 um; aspect ratio: 1.30
    spares 205 (0.98%, reach 16.68 um); spine 429 (0.97%, reach 16.48 um)
    corrector: 4 of 4 chains pass; greenfinch_dpc: 37 of 37 chains pass,
    longest/mean 1.025
    reset check: 1072 clk and 381 hclk checks, 0 unknown; PASS
    test=workload pass, test=capture,seed=5 pass, test=directed,seed=4 pass

The lock check passed at both levels, and the record check compared the
figures with the rows of ``runs/signoff.csv``, which come from development
runs with ``--record`` on the same layouts (commit 8d64e19 for the
partition, 775ee4b for the top). ``make handoff`` on the release build
wrote 20 files and found each GDS equal to the one that its sign-off
judged (``runs/release_3_1_manifest.rst``, written at the release
commit). ``make reports integration-tables image-floorplan-lp
image-routed-lp`` on the same build, at commit 7c9c219 (which adds the
scan segments to release 3.1's bus plan, and changes no stage), wrote the
bus plan, the budgets, the flat timing summary, the integration notes'
tables and the pictures.

.. image:: ../doc/images/corrector_lp_routed.png
   :width: 300

The routed partition of the release build (``make image-routed-lp``),
with the two SRAMs back to back in the hatched block at the south-west;
their ``ICGx4`` gates beside the clock pins are too small to see at this
scale. The top's picture is the README's.

.. list-table:: Release run figures (SS with 5% OCV unless stated)
   :header-rows: 1

   * - 
     - partition
     - top or flat
   * - power in the workload at TT (goals 26.50 mW, 252.5 mW)
     - 22.41 mW
     - 227.39 mW
   * - setup slack, SS
     - +25.5 ps
     - +25.5 ps top, +25.5 ps flat
   * - hold slack, SS and FF, both modes
     - +11.6 ps
     - +11.9 ps top, +11.6 ps flat
   * - clock insertion and skew
     - 153.6 ps mean arrival, 11.9 ps
     - 366.1 ps, 33.9 ps flat
   * - static IR drop
     - 0.34%
     - 1.40%
   * - mutants caught, all and control
     - 100%, 100%
     - 90%, 95%
   * - die
     - 110.9 x 81.0 um, 8,984 um2, utilization 53.83%
     - 274.0 x 356.4 um, 97,652 um2
   * - scan chains; longest against mean
     - 4 of 4; 729, 1.000
     - 37 of 37; 866 against 844.7 (1.025)

Where the power went
--------------------

The power check's groups, from the sign-off reports of the record runs
(the release run's figures are the same). Cell classes come from ``make
power-budget`` on those runs (``scripts/power_budget.py``), and release
3.0's from the same script on the ``signoff-release-3.0`` run below.

.. list-table:: Partition (mW, TT, workload)
   :header-rows: 1

   * - group
     - release 3.0
     - release 3.1
   * - total
     - 28.992
     - 22.406
   * - internal
     - 15.878
     - 9.320
   * - switching
     - 6.831
     - 6.800
   * - leakage
     - 0.283
     - 0.286
   * - clock
     - 1.733
     - 1.662
   * - sequential
     - 5.515
     - 5.547
   * - combinational
     - 8.748
     - 8.722
   * - macro (two SRAMs, 3 mW each included)
     - 12.997
     - 6.475

The partition saves 6.59 mW, all of it in the macro group, against the
6.5 mW that the plan expected from the model: the history SRAM's clock pin
now toggles on 6.26% of the clocks and the capture SRAM's on none. The
gates themselves draw under 0.01 mW. Eight partitions save 52.7 mW, and
the block comes to 227.39 mW, 25.1 mW under its goal, with the spine at
48.14 mW (47.84 mW in release 3.0; its clock tree is 0.20 mW more, from
the top's rebuilt tree).

.. list-table:: Cells by class (``make power-budget``)
   :header-rows: 1

   * - class
     - partition 3.0
     - partition 3.1
     - spine 3.0
     - spine 3.1
   * - clock buffers
     - 104
     - 172
     - 443
     - 396
   * - clock gates
     - 2
     - 4
     - 1
     - 1
   * - flops
     - 2,916
     - 2,916
     - 7,929
     - 7,929
   * - logic LVT
     - 16,378
     - 15,884
     - 27,787
     - 27,376
   * - logic SLVT
     - 1,678
     - 1,947
     - 8,128
     - 8,583
   * - spares and ties (the script's classes)
     - 257
     - 257
     - 845
     - 841

The partition's clock tree came out with 156 leaf buffers, mostly BUFx6f,
where release 3.0's had 86, mostly BUFx12f, from the same settings; it
draws 0.07 mW less and its skew is 11.9 ps (13.3 ps before). The cause of
the tree builder's different choice was not traced.

Vt mix
------

The Vt plan is release 3.0's, by path class: flops and clock gates RVT,
clock buffers LVT, logic LVT, and SLVT only where synthesis or repair
can't close a path with LVT. No Vt or sizing recovery was run, since the
SRAM gates alone met both goals (specification, Power recovery, Classes
not taken). Counted in the release build's DEFs by ``make check-targets``
(taps, fill and macros left out):

.. list-table::
   :header-rows: 1

   * - level
     - release 3.0
     - release 3.1
   * - partition (each of eight)
     - 7.87%
     - 9.19%
   * - the top's own cells
     - 18.01%
     - 19.02%
   * - whole block (limit 28%)
     - 9.99%
     - 11.26% (top's own cells 19.02%)

Attempts at the layout
----------------------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - first partition
     - the gate (``ICGx1`` from the RTL) left where placement put it,
       on the SRAM's held-back clock buffer
     - the gate sat up to 45 um from its macro, and the macro's clock
       slew was 380 ps against 320 ps
   * - second partition
     - the gate moved beside the macro's clock pin and sized to ``ICGx4``,
       clocked from the parent net of the nearest leaf buffer
     - slew within limits, but the SRAMs' clocks came at 216 to 228 ps at
       SS against the flops' 135 to 177 ps (design review, P5)
   * - third partition (the release's)
     - the gate clocked one stage higher, on the net that drives that
       parent, with no buffer of its own
     - SRAM clocks 134 to 177 ps at SS, hold into the macros 13 ps at FF;
       SIGNOFF PASS, 22.41 mW
   * - first top
     - release 3.0's top scripts on the new partition
     - shift-mode hold at FF missed by 5.9 ps at the crossing's local
       reset flop (``u_cross.reset_n``), which takes ``rst_n`` through the
       bypass in shift mode
   * - second top
     - the reset delay chain also on ``u_cross.reset_n*/D``
     - SIGNOFF PASS at the top (setup +15.7 ps, hold +12.3 ps, 227.39 mW);
       the flat clock check missed the spread of the partition clock pins,
       24.6 ps against 20 (``u_corr2`` at 191.4 ps, ``u_corr7`` at
       216.0 ps)
   * - third top (the release's)
     - partition clock leaves sized from a flat timing session of the
       second top, in which each leaf was tried with each buffer size:
       ``u_corr2`` on a BUFx2, ``u_corr4`` to ``u_corr7`` on BUFx6f
     - predicted 13.0 ps, measured 14.8 ps; setup +25.5 ps, hold +11.9 ps

Each build was judged at placement and after the tree before routing.
No violation was left after routing at either level, so no ECO stage was
needed or run.

Release 3.0 rebuilt
-------------------

Release 3.0's own target was run once at the end on a fresh clone of
commit d6d348b with an empty build folder: ``make signoff-release-3.0
SIGNOFF_FLAGS=--release``. It rebuilt both speed levels from their
patched sources, signed them off and ran the project's checks with
``RELEASE=3.0``, and exited 0 after 2,314 s (39 minutes)::

    SIGNOFF PASS corrector_speed: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_speed: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults
    flat timing: PASS   (func slow: setup 18.8 ps; func fast: hold 11.8 ps)
    flat clock: PASS    (insertion 367.4 ps, skew 35.7 ps, pin spread 13.1 ps)
    partition utilization: 53.96%; SLVT share: 9.99%
    corrector: 4 of 4 chains pass; greenfinch_dpc: 37 of 37 chains pass
    reset check: PASS

Every figure equals release 3.0's own release run (run record release_3),
and its power is 28.992 mW and 279.783 mW again.

Checks beside the sign-off
--------------------------

* ``make equiv-release-lp`` (six checks, 47 s) and
  ``make equiv-release-lp-bad`` (two, 28 s) on commit 8d64e19: the
  partition differs from release 3.0's only at its two SRAM clock pins,
  the register hub only at INFO's bit 8, and the copies with those
  differences taken out prove equal; both changed copies fail.
* ``make mutant-proofs``: 10 of 10 as expected on each release's sources.
* CI (``HOME= bash .ci/run``) on a clean clone of commit 8d64e19 beside
  the first release build: 9 parts passed, 534 s; and on a clean clone of
  commit 114a5d3 with the release's documents, alone: 9 parts passed,
  541 s.

Not run or open
---------------

* The saving rests on the SRAM model's clock-pin energy; a compiled SRAM
  that gates its own clock inside would save less.
* Scan does not observe the SRAM gates' pins (design review, P3), and a
  gate held open is seen only by the power goal (P4).
* The whole top's RTL equivalence with release 3.0 gave no answer within
  669 s; the register hub's run and the top with release 3.0's revision
  ties stand in.
* The engine's four SRAMs are not gated (about 12.7 mW by the model).
* The tester's scan patterns of release 3.0 do not fit release 3.1.
