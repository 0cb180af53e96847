Release 3.0: the 1.25 GHz speed grade
=====================================

Release 3.0 runs ``clk`` at 800.0 ps for a 10 GS/s DAC, with release
2.1's function. Both levels were built again from RTL on release 2.0's
compact outline, 1.08 um wider per partition. The budget that led here is
run record speed_grade_1, and the plan is the specification's section
Speed grade.

It is signed off. ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh
clone of commit 995a00c beside the working checkout, with an empty build
folder and 8 threads. It applied the patches to a copy of the sources,
synthesized and laid out both speed levels, wrote the partition's views,
signed off both levels and ran the project's checks with ``RELEASE=3.0``.
It exited 0 after 2,984 s (50 minutes)::

    SIGNOFF PASS corrector_speed: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_speed: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults
    flat timing: PASS   (func slow: setup 18.8 ps; func fast: hold 11.8 ps)
    flat clock: PASS    (insertion 367.4 ps, skew 35.7 ps, pin spread 13.1 ps)
    partition utilization: 53.96% (target 54 +/- 0.3%) ok
    SLVT share: 9.99% (target at most 28%) ok
    corrector: 4 of 4 chains pass; greenfinch_dpc: 37 of 37 chains pass
    reset check: PASS
    test=workload pass, test=capture,seed=5 pass, test=directed,seed=4 pass

The lock and record checks passed at both levels (the rows of
``runs/signoff.csv`` come from the development run with ``--record``, on
the second build). ``make handoff`` on the release build wrote 20 files
and found each GDS equal to the one that its sign-off judged
(``runs/release_3_manifest.rst``). ``make reports integration-tables`` on
the same build wrote the bus plan, the budgets, the flat timing summary
and the integration notes' tables.

.. list-table:: Release run figures
   :header-rows: 1

   * - 
     - partition
     - top or flat
   * - setup slack, SS
     - +31.1 ps
     - +18.8 ps top, +18.8 ps flat
   * - hold slack, SS and FF, both modes
     - +11.2 ps
     - +11.8 ps top, +11.8 ps flat
   * - clock insertion and skew
     - 152.1 ps, 13.3 ps
     - 367.4 ps and 35.7 ps flat
   * - static IR drop
     - 0.50%
     - 1.57%
   * - power in the workload at TT
     - 29.0 mW
     - 279.8 mW
   * - mutants caught, all and control
     - 100%, 100%
     - 90%, 95%
   * - die
     - 110.9 x 81.0 um, 8,984 um2
     - 274.0 x 356.4 um, 97,652 um2
   * - cells (logic, spares, tie cells)
     - 21,078, 205, 36
     - spine 44,288, 433, 128

Release 2.1 rebuilt
-------------------

Release 2.1's own target was run once at the end, after the release run,
on a fresh clone of commit 995a00c with an empty build folder: ``make
signoff-release-2.1 SIGNOFF_FLAGS=--release``. It rebuilt release 2.0,
applied release 2.1's ECO stage and signed off both of release 2.1's
levels, and exited 0 after 4,112 s (69 minutes; a CI run shared the machine
for part of it)::

    SIGNOFF PASS corrector_metal: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_metal: 31 passed; not applicable: antenna,
    rebuilt, faults
    flat timing: PASS   (func slow: setup 2.0 ps; shift fast: hold 6.8 ps)
    flat clock: PASS    (insertion 422.4 ps, skew 44.1 ps)
    partition utilization: 54.02%; SLVT share: 11.16%
    reset check: PASS; netlist bench: every run met the expectation
    60 of 60 mutants caught

Every figure is release 2.1's own (run record release_2_1).

What was built
--------------

The sources are release 2.1's patched copy with two more patches:
``eco/speed_grade.patch`` (RTL and design file) and
``eco/speed_grade_bench.patch`` (bench, model and cases), applied by
``make speed-source`` to ``build/speed/source``. Release 2.1's, 2.0's and
1.1's sources, patches and scripts are unchanged, and each keeps its own
make target.

* The engine has pipeline stages for 800 ps: a three-stage adder, a
  four-stage term unit, a five-stage reciprocal and registered operand
  selects. An update ends 205 clocks into its slot (170 before), with the
  same arithmetic bit for bit.
* The reset synchronizers' test bypass is an AO22 and an inverter of the
  kit behind ``reset_bypass``. The crossing check passes with no ``other``
  entry, and ``rst_n``'s entry ends at its synchronizer alone (the plain
  multiplexer had let it reach ten unit reset registers too).
* INFO's version field reads 0x30, its low nibble from four TIELO cells
  (``u_hub.u_revision``) placed beside spare cluster 3 of the spine and
  held there (0.3 to 2.4 um from its TIEHI and TIELO).

Vt mix
------

The Vt plan goes by path class, not by a swap of whole units. Flops and
clock gates are RVT and clock buffers LVT. Logic is LVT, and synthesis
takes SLVT only where LVT can't close a path, at a leakage price three
times its default; repair then swaps single cells on the paths that still
fail. Counted in the release build's DEFs (taps, fill and macros left
out; the logic cells carry no unit name, so the share of each unit was not
counted):

.. list-table::
   :header-rows: 1

   * - level
     - SLVT cells
     - all cells
     - share
   * - partition (each of eight)
     - 1,678
     - 21,335
     - 7.87%
   * - spine
     - 8,128
     - 45,133
     - 18.0%
   * - whole block
     - 21,552
     - 215,813
     - 9.99% (limit 28%)

Attempts at the layout
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - trial (speed_grade_1)
     - release 2.1's RTL built at 800 ps
     - partition +24.9 ps at sign-off; top repair stopped at -98.5 ps in
       the engine
   * - first build
     - the engine's stages (commit 0244908)
     - top +34.6 ps setup and +10.9 ps hold at sign-off, partition +24.9
       ps; the partition's utilization 54.53%, against 54% within 0.3
       points
   * - second build
     - partition core 20 sites wider (commit 6f682b7)
     - utilization 53.96%; partition +31.1 ps and +11.2 ps, top +26.6 ps
       and +12.2 ps (development sign-off with ``--record``, SIGNOFF PASS
       at both levels); the flat clock check missed the spread of the
       partition clock pins, 22.8 ps against 20
   * - third build
     - stronger clock drivers for ``u_corr4``, ``u_corr6`` and
       ``u_corr7`` (commit 995a00c)
     - spread 13.1 ps, spine offset 25.4 ps; top +18.8 ps and +11.8 ps

The first build's miss was the outline: synthesis at 800 ps gave 2% more
cells, and repair upsized more, so the partition filled release 2.0's core
0.5 points beyond the target. The die grows by 2.16 um in width and stays
under 100,000 um2.

The second build's miss was the top's clock: the tree builder put the
south-west partitions' clock pins 15 to 23 ps after the others, with the
one BUFx3 leaf per partition that release 2.0 uses. A tighter
``-max_skew`` (15 ps) left the spread at 21.6 ps by the flow's
extraction, since the difference lies in the leaves. The leaves of the
three late partitions take stronger cells, named in the top's
configuration. A first form chose the cells in the clock tree stage by
measuring each pin, but the router's timing refused ``report_arrival``
there (STA-0103), so the choice was made from the flat measurement.

Each build was judged before routing, with scan flops, clock gates, OCV
and uncertainty in. In the release build the partition's placed report
showed +9.0 ps, and the top's repair after the tree stopped at -31.3 ps by
its placement estimate (3.9% of the period, on the multipliers' first
stage), before routing and the sign-off's extraction gave +31.1 and
+18.8 ps. No violation was left after routing at either level, so no ECO
stage was needed or run.

Function checks at 800 ps
-------------------------

The locked bench's ``directed`` run failed at 800 ps on release 2.1's own
RTL: its AHB master took A1 no earlier than H + 4, which holds only while
three ``clk`` periods are longer than one ``hclk`` period. The speed
grade's bench patch finds edge K from the ``clk`` side's idle report
instead (verification document, Release 3.0). The command's RTL bench
found no model for the kit cells in the RTL until ``sim/cells`` joined the
design's include folders. Its mutant check, reading the RTL through
Yosys, saw the ``clk`` domain's outputs run one clock into a reset
asserted on a clock edge in the ``trials`` run, which the RTL as written
does not do; the top's configuration keeps ``reset_bypass`` as written
(``[[mutants.keep]]``), and the cause was not traced.

Not run or open
---------------

* The engine's new stages were compared with release 2.1's engine by the
  benches only, not by an equivalence proof.
* The tester's scan patterns of release 2.1 do not fit release 3.0.
