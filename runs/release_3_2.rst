Releases 3.2 and 2.2: the spine mended in both grades
======================================================

Releases 3.2 and 2.2 are releases 3.1 and 2.1 with three defects of the
spine mended (design review, S1 to S3): the freshness test now refuses
errors measured before an ALIGN write or a BANK write that swaps, and the
AHB slave's reset is a registered copy that changes only on ``hclk``
edges. The partitions are untouched, and each top was laid out again from
RTL on its grade's scripts. A fault of the first form of that reset
(design review, S4: ``hresp`` high on edge 1 of a release after a one-edge
``hresetn`` that met an ERROR response) was mended after the first
release runs, and both tops were laid out and signed off again (section
hresp on edge 1 of a release). The first release runs, of commits 106458b
and 2040181, are kept below as they were made; those commits still carry
S4's fault.

Release runs
------------

Release 3.2: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit efa94ce with an empty build folder and the pinned 8 threads for
the layout. It exited 0 after 2,894 s (48 minutes)::

    SIGNOFF PASS corrector_lp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_r32: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults
    goals: power_mw 22.406 (at most 26.5); power_mw 227 (at most 252.5)
    flat timing: PASS   (func slow: setup 18.8 ps; func fast: hold 11.3 ps;
                         shift fast: hold 10.0 ps)
    flat clock: PASS    (insertion 434.5 ps, skew 48.3 ps, pin spread 15.1 ps,
                         spine offset 25.7 ps)
    partition utilization: 53.83% (target 54 +/- 0.3%) ok
    SLVT share: 11.59% ok; widest channel: 10.20 um; aspect ratio: 1.30
    spares 0.98% (reach 16.68 um); spine 1.00% (reach 16.52 um)
    corrector: 4 of 4 chains pass; greenfinch_dpc: 37 of 37 chains pass,
    longest/mean 1.025
    reset check: 1072 clk and 381 hclk checks, 0 unknown; PASS
    test=workload pass, test=capture,seed=5 pass, test=directed,seed=4 pass

The lock and record checks passed at both levels; the record rows of the
tops come from the ``--record`` runs named in the last section, and the
partitions' sign-offs gave their recorded figures. ``make handoff reports
integration-tables image-floorplan-r32`` on that build wrote 20 files and
found each GDS equal to the one that its sign-off judged
(``runs/release_3_2_manifest.rst``), and wrote the bus plan, the budgets,
the flat timing summary, the integration notes' tables and the README's
picture.

.. list-table:: Release run figures (SS with 5% OCV unless stated)
   :header-rows: 1

   * - 
     - release 3.2
     - release 2.2
   * - setup (partition, top, flat)
     - +25.5, +18.8, +18.8 ps
     - +2.0, +17.7, +2.0 ps
   * - hold, SS and FF (partition, top, flat)
     - +11.6, +9.5, +10.0 ps
     - +11.4, +4.4, +7.2 ps
   * - power in the workload at TT (partition, block)
     - 22.41, 227.00 mW (goals 26.50, 252.5)
     - 26.50, 252.93 mW
   * - static IR drop (partition, top)
     - 0.34%, 1.39%
     - 0.47%, 1.90%
   * - mutants of the top (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20


Release 2.2: ``make signoff-release-2.2 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 3cfc031 with an empty build folder. It rebuilt
release 2.0's partition, applied release 2.1's metal change, laid out the
top, signed off both levels and ran the project's checks with
``RELEASE=2.2``. It exited 0 after 2,939 s (49 minutes)::

    SIGNOFF PASS corrector_metal: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_r22: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults
    flat timing: PASS   (func slow: setup 2.0 ps; func fast: hold 7.2 ps)
    flat clock: PASS    (insertion 420.1 ps, skew 48.6 ps, pin spread 17.5 ps,
                         spine offset 29.4 ps)
    partition utilization: 54.02% (target 54 +/- 0.3%) ok
    SLVT share: 10.59% ok; widest channel: 10.20 um; aspect ratio: 1.31
    spares 0.91% (reach 16.82 um, release 2.1's change used 13);
    spine 1.01% (reach 16.75 um)
    corrector: 4 of 4 chains pass; greenfinch_dpc: 37 of 37 chains pass,
    longest/mean 1.025
    reset check: 1072 clk and 381 hclk checks, 0 unknown; PASS
    test=workload pass, test=capture,seed=5 pass, test=directed,seed=4 pass

The lock and record checks passed at both levels. ``make handoff
RELEASE=2.2`` on that build wrote 20 files and found each GDS equal to the
one that its sign-off judged (``runs/release_2_2_manifest.rst``), and
``make image-floorplan-r22`` drew the picture below.

.. image:: ../doc/images/greenfinch_dpc_r22_floorplan.png
   :width: 300

Release 2.2's routed top (``make image-floorplan-r22``); release 3.2's is
the README's.

First release runs
------------------

Release 3.2: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 106458b with an empty build folder and the pinned 8 threads
for the layout. It exited 0 after 3,679 s (61 minutes)::

    SIGNOFF PASS corrector_lp: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_r32: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults
    goals: power_mw 22.406 (at most 26.5); power_mw 226.46 (at most 252.5)
    flat timing: PASS   (func slow: setup 25.5 ps; func fast: hold 6.2 ps)
    flat clock: PASS    (insertion 400.4 ps, skew 37.9 ps, pin spread 7.6 ps,
                         spine offset 25.2 ps)
    partition utilization: 53.83% (target 54 +/- 0.3%) ok
    SLVT share: 11.34% ok; widest channel: 10.20 um; aspect ratio: 1.30
    spares 0.98% (reach 16.68 um); spine 0.99% (reach 16.37 um)
    corrector: 4 of 4 chains pass; greenfinch_dpc: 37 of 37 chains pass,
    longest/mean 1.025
    reset check: 1072 clk and 381 hclk checks, 0 unknown; PASS
    test=workload pass, test=capture,seed=5 pass, test=directed,seed=4 pass

Release 2.2: ``make signoff-release-2.2 SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 2040181. It rebuilt release 2.0's partition,
applied release 2.1's metal change, laid out the new top, signed off both
levels and ran the project's checks with ``RELEASE=2.2``. It exited 0
after 3,648 s (61 minutes)::

    SIGNOFF PASS corrector_metal: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_r22: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults
    flat timing: PASS   (func slow: setup 2.0 ps; func fast: hold 11.3 ps)
    flat clock: PASS    (insertion 408.8 ps, skew 49.4 ps, pin spread 19.7 ps,
                         spine offset 26.1 ps)
    partition utilization: 54.02% (target 54 +/- 0.3%) ok
    SLVT share: 10.50% ok; widest channel: 10.20 um; aspect ratio: 1.31
    spares 0.91% (reach 16.82 um, release 2.1's change used 13);
    spine 0.99% (reach 16.62 um)
    corrector: 4 of 4 chains pass; greenfinch_dpc: 37 of 37 chains pass,
    longest/mean 1.025
    reset check: 1072 clk and 381 hclk checks, 0 unknown; PASS
    test=workload pass, test=capture,seed=5 pass, test=directed,seed=4 pass

The lock check passed at both levels of both releases. The record check
compared the figures with ``runs/signoff.csv``, whose rows for the two new
tops come from ``--record`` runs on the same layouts in the working
checkout (commit eff2ee7 for ``greenfinch_dpc_r32``, 106458b for
``greenfinch_dpc_r22``); the partitions' rows are release 3.1's and 2.1's,
and their sign-offs gave the same figures. ``make handoff`` on
release 3.2's build and ``make handoff RELEASE=2.2`` on release 2.2's each
wrote 20 files and found each GDS equal to the one that its sign-off
judged (``runs/release_3_2_manifest.rst``, ``runs/release_2_2_manifest.rst``).
``make reports integration-tables image-floorplan-r32`` on release 3.2's
build wrote the bus plan, the budgets, the flat timing summary, the
integration notes' tables and the README's picture.

.. list-table:: First release run figures (SS with 5% OCV unless stated)
   :header-rows: 1

   * - 
     - release 3.2
     - release 2.2
   * - setup (partition, top, flat)
     - +25.5, +25.6, +25.5 ps
     - +2.0, +27.2, +2.0 ps
   * - hold, SS and FF (partition, top, flat)
     - +11.6, +6.2, +6.2 ps
     - +11.4, +11.3, +11.3 ps
   * - power in the workload at TT (partition, block)
     - 22.41, 226.46 mW (goals 26.50, 252.5)
     - 26.50, 252.88 mW
   * - static IR drop (partition, top)
     - 0.34%, 1.39%
     - 0.47%, 1.90%
   * - mutants of the top (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Development
-----------

The mends and their tests. The RTL went in as patches on each grade's
patched copy (commit dc654a2). The new bench runs ``realign`` and
``reload`` fail on release 3.1's and 2.1's RTL and pass on the mended RTL
(verification document, Releases 3.2 and 2.2). The first form of the AHB
mend only registered the reset. Both the locked bench's ``hreset_hold`` and
the spine's unit bench then failed on it: after a one-edge ``hresetn``
pulse that met a busy slave, the state was still busy on edge 1 of the
release, so ``hreadyout`` was low on the master's IDLE there::

    BENCH FAIL cycle 14852: write held from edge 1, hresetn low for 1 edge
    from data cycle 2, BANK write on edge 1: hreadyout low on edge 1 after
    the release
    BENCH FAIL at 7197490: read at edge 1 after traffic (step 1): taken at
    edge 2

The slave now accepts as from reset while its registered reset is low, and
both pass. One case of ``hreset_hold`` then failed by design: a write held
from edge 2 and cut in its second data cycle has its request rise on edge
4, the first edge after the fall, so it is done once. The bench now expects
that (``eco/spine_mend_hreset_bench.patch``), and the changed run fails on
release 3.1's RTL, which drops the write.

Release 3.2's top. The first layout passed timing (setup +26.5 ps) but
failed the electrical check, with ``in_code[74]`` on a gate: the repair
after the clock tree had removed the lone buffer that placement put
behind it, which the port buffering does not replace. Those buffers are
now kept from the repairs (``flow/scripts/keep_port_buffers.tcl``). Its
shift-mode hold at FF was +2.7 ps, from ``rst_n`` into ``u_hub.reset_n``,
which now gets the reset delay chain as ``u_cross.reset_n`` does. The
second layout missed the flat clock plan with release 3.1's leaf cells:

.. list-table:: Partition clock pins, flat at SS (ps)
   :header-rows: 1

   * - 
     - u_corr0
     - u_corr1
     - u_corr2
     - u_corr3
     - u_corr4
     - u_corr5
     - u_corr6
     - u_corr7
     - spread
   * - release 3.1's cells
     - 223.7
     - 223.4
     - 238.7
     - 226.0
     - 204.9
     - 205.5
     - 213.2
     - 216.4
     - 33.8
   * - trial: BUFx3, u_corr4 and u_corr5 BUFx2
     - 223.7
     - 223.4
     - 227.0
     - 226.0
     - 224.0
     - 224.4
     - 223.0
     - 227.6
     - 4.6

Each leaf was tried with six buffer sizes in a flat timing session of both
levels on that routed top. A choice that pulled the pins earlier would
have put the spine's latest sink (396.6 ps) more than 30 ps after the
partitions' mean. The third layout gives a flat spread of 7.6 ps and a
spine offset of 25.2 ps, and it is the released one.

Release 2.2's top. With release 2.0's settings its flat clock check put
the spine's latest sink, a register file's clock pin at 410.3 ps, 42.3 ps
after the partitions' mean (plan 30 ps). No leaf size alone moves the
partitions that far, so a delay cell goes in front of every partition
clock pin, with stronger leaves for the southern four. The trials on the
routed top, with the partitions' mean and the spine offset from all
30,699 sinks:

.. list-table:: Release 2.2's trials, flat at SS
   :header-rows: 1

   * - delay cell; leaves u_corr0-3, u_corr4-5, u_corr6-7
     - pins (ps)
     - partitions' mean (ps)
     - spine offset (ps)
   * - none; BUFx3 all (first top)
     - 213.0 to 231.2
     - 368.0
     - 42.3
   * - BUFx2; BUFx3, BUFx6f, BUFx12f
     - 240.4 to 243.9
     - 383.8
     - 26.5
   * - the same, laid out (second top)
     - up to 247.0, spread 8.5
     - 390.8
     - 31.6
   * - BUFx3; BUFx3, BUFx6f, BUFx12f (trial on the second top)
     - 230.6 to 238.8
     - 380.3
     - 21.2
   * - the same, laid out (third top, released)
     - up to 250.1, spread 19.7
     - 385.4
     - 26.1

Each layout moved the spine's sinks too (the register file's clock pin
from 410.3 to 396.5 and then 406.5 ps), so a trial on one routed top
predicts the next only to about 10 ps. The released top passes with
0.3 ps of spread and 3.9 ps of offset to spare, which was not chased
further.

Mutants. Release 3.2's top caught 27 of 30 and 19 of 20 (control), with
release 3.1's four survivors (9, 11, 14, 95); ``make mutant-proofs``
passed 10 of 10 on release 3.2's sources. Release 2.2's top caught 27 of
30 and 19 of 20 and left 12, 15, 28 and 94. 28 holds the reciprocal's
zero test at 0; on a copy of the engine with that change the engine's unit
bench fails (``recip mismatch at 0: a=000000 b=000000 got 7f0000 want
000000``), so the unit bench catches it where the top's runs do not. The
proofs of 12, 15 and 94's counterparts were not run on release 2.2's
sources.

Not run or not checked: an RTL equivalence of each release against its
predecessor away from the mended lines; the new bench runs in the
four-state simulator; release 2.1's metal mutants again (its partition is
unchanged).

CI (``HOME= bash .ci/run``) passed on a clean clone of commit 3171ddf in
832 s (check: 10 passed, 0 failed); the commits after it change only
documents and run records.

hresp on edge 1 of a release
----------------------------

The fault (design review, S4). The slave's registered reset clears its
state one edge after ``hresetn`` falls, and ``hresp`` was decoded from the
state alone. A one-edge ``hresetn`` that fell in the first cycle of an
ERROR response, or in the cycle whose edge brought the ``clk`` side's
ERROR answer, therefore left ``hresp`` high on edge 1 of the release, and
the master's IDLE got a one-cycle ERROR. ``hresp`` is now low while the
slave's registered reset is low (commit d6fa013, in
``eco/spine_mend.patch`` and ``eco/spine_mend_2.patch``).

The test. ``hreset_hold`` now sweeps the fall of a one-edge and a two-edge
``hresetn`` across four transfers that end with ERROR (verification
document, Releases 3.2 and 2.2). Run alone in the simulator
(``+test=hreset_hold``), it failed in 7 cases on release 3.2's RTL at
commit 001fcf7 and in 6 on release 2.2's, for example::

    BENCH FAIL cycle 37380: unaligned word read of 0x0002, hresetn falling
    in data cycle 0 (ERROR from cycle 0), low for 1 edge, BANK read: hresp
    high on edge 1 after the release
    BENCH FAIL cycle 38321: read of 0x1000 outside the map, hresetn falling
    in data cycle 5 (ERROR from cycle 6), low for 1 edge, BANK read: hresp
    high on edge 1 after the release

and passed on the mended RTL of both, with 47 and 48 cut ERROR responses.
``make check-units-mend`` and ``make check-bench-r22`` passed on the
mended copies.

Release 2.2's top was laid out again from RTL with its scripts unchanged.
On its routed top, with the sign-off's extraction (``signoff run
--only parasitics``), the flat clock check passed with the partition
clock pins 17.5 ps apart, the spine's sinks 29.4 ps from the partitions'
mean (plan 30 ps) and the latest pin at 261.5 ps; flat timing gave setup
+2.0 ps at SS and hold +7.2 ps at FF. Its ``--record`` run (commit
0ab0df8) gave SIGNOFF PASS, 29 passed: setup +17.7 ps, hold +4.4 ps,
252.93 mW.

Release 3.2's top, laid out again with its scripts unchanged, also gave
SIGNOFF PASS in a ``--record`` run (setup +24.5 ps, hold +4.9 ps,
226.98 mW), but missed the flat clock plan. The engine's register files'
clock pins, the spine's latest sinks, came at 413.2 to 430.4 ps (first
release run: at most 400.4 ps), and the partition clock pins were
earlier:

.. list-table:: Release 3.2's second layout, flat at SS (ps)
   :header-rows: 1

   * - leaves
     - u_corr0 to u_corr7
     - spread
     - partitions' mean
     - spine offset
   * - BUFx3, u_corr4 and u_corr5 BUFx2 (laid out)
     - 247.2, 241.6, 239.3, 239.2, 259.0, 259.8, 247.9, 250.0
     - 20.7
     - 397.7
     - 32.6
   * - trial: BUFx2 on u_corr1 to u_corr3
     - 247.1, 249.5, 247.1, 246.9, 259.0, 259.8, 247.9, 250.0
     - 12.9
     - 401.5
     - 28.9
   * - trial: BUFx2 on all eight
     - 256.4, 249.4, 247.1, 246.9, 259.0, 259.8, 256.9, 259.8
     - 12.9
     - 406.1
     - 24.3
   * - BUFx2 on all eight, laid out (third layout)
     - latest 264.3
     - 15.1
     - 408.8
     - 25.7

The trials swap the leaf cells in a flat timing session of both levels
on the routed top (same netlists, extraction and derates as the flat
clock check). A register file's clock comes through the engine's gate,
three levels of its tree, the SRAM branch and the SRAM's own buffer. The
branch is a copy of the leaf's parent driver (``flow/scripts/cts_repair.tcl``),
so the path has as many stages as the flops' under that parent, and the
lateness is the 25 fF pins and the branch's wires to eight buffers. Hanging
the branch one level higher would move the register files by a whole
stage, about 40 ps, through a change of the shared clock scripts, which
the leaf cells do not need, so the leaves were changed instead (commit
0d1dad4). On the third layout
the flat clock check passed (insertion 434.5 ps, skew 48.3 ps) and flat
timing gave setup +18.8 ps at SS and hold +11.3 ps at FF. Its
``--record`` run (commit 0d1dad4) gave SIGNOFF PASS, 29 passed: setup
+18.8 ps, hold +9.5 ps (shift mode at FF, ``rst_n`` into
``u_align.reset_n``), 227.00 mW. Release 2.2's top hold of +4.4 ps is the
``lb_tag[9]`` port into the south port's input register at FF.

``make mutant-proofs`` passed 10 of 10 on the mended sources of releases
3.0, 3.1 and 3.2. Both tops' mutant checks left the survivors of the
first release runs (3.2: 9, 11, 14, 95; 2.2: 12, 15, 28, 94).

Not run for this mend: the bench in the four-state simulator, an RTL
equivalence against the first 3.2 and 2.2 RTL away from ``hresp``, and
new scan patterns.

CI (``HOME= bash .ci/run``) passed on a clean clone of commit b2cd96e in
879 s (check: 10 passed, 0 failed), with the ``hreset_hold`` cases of both
mended copies in it.
