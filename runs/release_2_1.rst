Release 2.1: metal-only change on release 2.0
=============================================

Release 2.1 limits the corrected code to [-8191, +8191] (specification,
Symmetric output range) with a change in metal and vias only on release
2.0's routed partition. It is signed off: a release run on a fresh clone of commit dcd93c1
gave SIGNOFF PASS with ``--release`` at ``corrector_metal`` and
``greenfinch_dpc_metal``, with the frozen checks passed, no cell added,
removed, moved or resized, and every project check passed (below). The
fix is the fourth attempt: the output register's own bit-0 gate with two
new inputs and 13 spare gates. The first three attempts, which missed, and
the first release run, which failed, are kept further down.

Release run (commit dcd93c1)
----------------------------

``make signoff SIGNOFF_FLAGS=--release`` was run on a fresh clone of commit
dcd93c1 beside the working checkout, with an empty build folder and 8
threads. It applied the patches in ``eco/`` to copies of the sources,
rebuilt release 2.0's compact partition and top from them, ran the ECO
stage on the routed partition, wrote the ECO partition's views, ran the
top's own stage, signed off both levels and ran the project's checks with
``RELEASE=2.1``. It exited 0 after 2,928 s (49 minutes), with a peak of
10.4 GB::

    SIGNOFF PASS corrector_metal: 30 passed; not applicable: antenna, rebuilt,
    levels, faults
    SIGNOFF PASS greenfinch_dpc_metal: 31 passed; not applicable: antenna,
    rebuilt, faults

The lock check ran and passed at both levels (0 of 20 locked files missing
or changed), since the clone's parent folder holds the locked files, and
the record check compared every figure with the rows of ``runs/signoff.csv``
that commit a2e0d8b wrote. From the reports::

    corrector_metal
    PASS  slack   setup/func/SS: 0.002045 ns (at least 0),
                  u_sum_tree.sum_r7[16]$_DFF_P_/QN to u_round_sat.cor_code[0]$_SDFF_PP0_/D
                  hold/func/FF: 0.011359 ns (at least 0), reg_addr[8] to u_inputs.reg_addr_r1[8]$_DFF_P_/D
    PASS  frozen  15 of 15 items passed (ports, pins, pin order, outline, base
                  layers, clock tree; V0, V6 to V9, M7 to M9, Pad unchanged)
    PASS  goals   die_area_um2: 8896.7 (at most 9000); cells_added, cells_removed,
                  cells_moved, cells_resized: 0 (at most 0); nets_rerouted: 35 (at most 54)
    PASS  equiv, rtl, bench, coverage, gatesim, mutants, drc, lvs
    PASS  ir      drop/VDD: 0.47429 % (at most 0.7)
    greenfinch_dpc_metal
    PASS  slack   setup/func/SS: 0.017212 ns; min_period/func/SS: 0.035839 ns,
                  u_corr0/clk; hold/func/FF: 0.007198 ns, hwdata[26] to
                  u_ahb.cross_wdata[26]$_DFFE_PP_/D
    PASS  frozen  6 of 6 items passed; goals: cells added, removed, moved,
                  resized and nets_rerouted all 0
    PASS  levels  corrector: build/signoff/corrector_metal/report.json says PASS
    PASS  ir      drop/VDD: 1.7201 % (at most 2.3); drop/VSS: 1.8917 % (at most 2.3)

The project's checks in the same run (``RELEASE=2.1``)::

    mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  unclocked  (ps)
    func     slow          2.0        0.0       41.4        0.0        725
    func     fast        261.9        0.0        7.2        0.0        725
    shift    slow       3542.1        0.0       30.8        0.0        725
    shift    fast       3721.5        0.0        6.8        0.0        725
    flat timing: PASS
    flat clock: PASS           insertion 422.4 ps, skew 44.1 ps
    check-targets: PASS        utilization 54.02%, SLVT 11.16%, widest channel
                               10.20 um, aspect 1.31; partition: 189 spares
                               left (0.91%), farthest logic cell from a spare
                               16.82 um; top: 419 spares (1.01%), 16.66 um
    scan shift: PASS           4 of 4 partition chains, 37 of 37 top chains
                               (longest 852, 1.025 times the mean)
    reset check: PASS          1072 clk and 381 hclk checks, 0 unknown
    netlist bench: PASS        workload, capture, directed on the ECO netlist
    metal mutants: PASS        60 of 60 caught (directed, extremes)

The unclocked endpoints are the spare flops' tied clock pins, as in release
2.0 (``flow/flat_unclocked.txt``). ``make handoff`` on the release run's
build wrote 20 files and found each GDS equal to the one that its sign-off
judged (``runs/release_2_1_manifest.rst``); the partition's spare list
leaves out the 13 spares that the change used. ``make integration-tables``
on the same build refreshed the integration notes' generated tables from
release 2.1.

Release 2.0 against release 2.1, from the two release runs' reports:

.. list-table::
   :header-rows: 1

   * - 
     - release 2.0
     - release 2.1
   * - setup, SS (partition, top, flat)
     - +38.0 ps, +17.2 ps, +17.2 ps
     - +2.0 ps, +17.2 ps, +2.0 ps
   * - hold (partition, top, flat)
     - +10.6 ps, +7.2 ps, +7.2 ps
     - +11.4 ps, +7.2 ps, +6.8 ps
   * - spares used in each partition
     - 0 of 202
     - 13 of 202
   * - nets rerouted (partition, top)
     - 
     - 35 (goal at most 54), 0
   * - masks changed
     - 
     - 11: M1 to M6, V1 to V5
   * - IR drop (partition, top)
     - 0.47%, 1.89%
     - 0.47%, 1.89%
   * - power at TT in the workload (partition, whole block)
     - 26.49 mW, 252.41 mW
     - 26.50 mW, 252.54 mW

The flat setup slack is the partition's path into bit 0, seen on all eight
instances. The flat hold is the shift mode's at the fast corner, from
``rst_n`` to ``u_cross.reset_n`` in the spine: 6.8 ps, where release 2.0's
flat run gave 7.2 ps. The path does not pass through the partition, and the
cause of the 0.4 ps was not traced (the first release run of release 2.1
gave 6.8 ps too).

.. image:: ../doc/images/corrector_metal_routed.png
   :width: 60%

The routed ECO partition of the release run (``build/flow/corrector_metal``,
drawn by the layout stage's picture step); the change itself, 13 cells'
wiring, is too small to see at this scale.

The fourth attempt
------------------

Commit 3fecc23 changes the ECO stage's default form (``ECO_FIX_AT=select``
in ``eco/release_2_1.tcl``; ``input`` and ``output`` still build the first
two attempts: at commit 23ccd27 in the working checkout they gave again
setup -55.4 ps with 14 spares and 38 nets touched, and port ``cor_code[0]``
output setup -315 ps, at SS, by ``--only slack``). It keeps the register's own bit-0 gate, the AO21 that gives
(pass AND sum bit 0) OR high clip, and changes two of its inputs:

    bit 0 = (select AND running) OR high clip
    select = NOT (pass AND NOT (sum bit 0 OR (sum bit 13 AND sum bits 12 to 1 all zero)))

Running (a valid sample out of reset) is the inverter of the idle term that
pass's AND term reads. Sum bit 13 is the one input of that AND term that an
XOR2 drives. For every code in range it is the sign, and the only case in
range where it decides the result is a sum of 0 against one of -8192. The
high clip keeps release 2.0's path through the old gate (67.6 ps of slack
in a timing run of the project's on the sign-off's SS extraction).
Pass, the only net that tells a low clip from a negative code in range,
crosses one spare NAND2 20 um away and comes back to the old gate. The
script finds the old gate, running and sum bit 13 by their connections, and
stops if any is not as expected. A simulation of the saturation's gates,
not kept in the project, compared the new bit 0 with the symmetric
saturation for 60,000 sums (the two limits and their neighbours, the full
range, reset and invalid samples) and found no difference. The bench runs
below are the project's record of the function.

Each gate of the zero test takes, in the order that the script lists the
nodes, the free spare of a type that serves it with the least sum of
distances to the spare that it feeds, to the driver of each net that it
reads and to the centre of the drivers under each node that it reads. The
tree puts the latest inputs nearest the select. The trials, each a run of
the ECO stage (about 15 s) and ``signoff run signoff/corrector_metal.toml
--only slack`` (under a minute), in the working checkout:

.. list-table:: Trials of the fourth attempt (SS setup, partition)
   :header-rows: 1
   :widths: 50 15 35

   * - zero test
     - setup
     - what the worst path showed
   * - sign ANDed after bits 12 and 11 (AO22 by the adder); bits 7 and 6
       ORed in cluster 8
     - -32.6 ps
     - bit 7's adder drove 10.3 fF to cluster 8, 42 um away (204 ps)
   * - as above, bits 7 and 6 NORed in cluster 9
     - -6.2 ps
     - bit 12 through the AOI21 and the AO22 in cluster 10, whose output
       crosses to cluster 15 (53 ps)
   * - sign straight into the select's AOI21; bits 12 and 11 ORed by the
       AO22 beside the adder, then NORed with bits 10 to 1 by the AOI21
       that crosses to cluster 15
     - **+2.0 ps**
     - three paths within 0.1 ps of each other: bits 10 and 11 and the
       join of the zero test, each through the last four gates
   * - the third, with the NAND2's inputs swapped, or the last NOR's, or
       the old gate's A1 and A2
     - +0.9, -4.1, -0.02 ps
     - set aside; the third is kept

The release's stage is the third trial. Its worst path, from the partition's
sign-off (``build/signoff/corrector_metal/timing/func/SS/setup.rpt``)::

         2    5.6135    0.2171    0.1495    0.7832 ^ _24218_/SN (FAx1_ASAP7_75t_L)
         1    1.0421    0.0572    0.0420    0.8252 v spare_9_10/Y (NOR2x1_ASAP7_75t_L)
         1    5.0765    0.0768    0.0529    0.8781 ^ spare_9_5/Y (NAND2x1_ASAP7_75t_L)
         1    3.9754    0.0478    0.0379    0.9160 v spare_10_6/Y (AOI21x1_ASAP7_75t_L)
         1    1.1152    0.0474    0.0229    0.9389 ^ spare_15_1/Y (AOI21x1_ASAP7_75t_L)
         1    2.6713    0.0333    0.0237    0.9627 v spare_15_6/Y (NAND2x1_ASAP7_75t_L)
         1    0.7054    0.0132    0.0313    0.9940 v _24203_/Y (AO21x1_ASAP7_75t_L)
                                            0.9961   data required time
                                            0.0020   slack (MET)

Spares used, each with its distance to the farthest pin of the nets that
it joins (``spares_used.csv`` of the ECO stage):

.. list-table::
   :header-rows: 1

   * - node
     - spare
     - cell
     - place (um)
     - distance (um)
   * - select
     - ``spare_15_6``
     - NAND2x1
     - 55.5, 78.4
     - 21.6
   * - not_odd
     - ``spare_15_1``
     - AOI21x1
     - 54.3, 78.4
     - 27.9
   * - zero_all
     - ``spare_10_6``
     - AOI21x1
     - 56.5, 52.8
     - 27.9
   * - nonzero_12_11
     - ``spare_10_4``
     - AO22x1
     - 55.4, 53.6
     - 22.7
   * - nonzero_10_1
     - ``spare_9_5``
     - NAND2x1
     - 29.9, 53.3
     - 27.2
   * - zero_10_9
     - ``spare_9_10``
     - NOR2x1
     - 29.8, 53.6
     - 30.7
   * - zero_8_1
     - ``spare_9_0``
     - AOI21x1
     - 28.5, 52.5
     - 33.2
   * - nonzero_7_1
     - ``spare_14_0``
     - NAND2x1
     - 29.1, 78.4
     - 26.5
   * - zero_7_6
     - ``spare_14_5``
     - NOR2x1
     - 30.1, 79.0
     - 33.5
   * - zero_5_1
     - ``spare_14_10``
     - AO22x1
     - 29.1, 79.0
     - 25.6
   * - zero_5_4
     - ``spare_13_7``
     - AOI21x1
     - 5.4, 78.7
     - 58.6
   * - zero_3_1
     - ``spare_13_0``
     - NOR2x1
     - 4.3, 78.2
     - 58.6
   * - nonzero_2_1
     - ``spare_13_5``
     - AO22x1
     - 4.8, 78.4
     - 59.8

The old gate ``_24203_`` (AO21x1) is not a spare: it keeps its place, size
and output, and only its A1 (pass, now the select) and A2 (sum bit 0, now
running) change nets. Sum bit 0 keeps a load, the AOI21's B input.

Cost of the change
------------------

The partition's frozen check (release run) passed with cells added,
removed, moved and resized all 0, ports, pins, pin order, outline, base
layers and clock tree unchanged, and no change on the layers that the
configuration holds (V0, V6 to V9, M7 to M9, Pad). ``make eco-masks`` runs
the frozen check on a copy of the configuration that holds every layer, so
that it names each layer that changed. In the working checkout at commit
3fecc23 it gave::

    layer/V0 0 changes
    layer/M1 33 changes
    layer/V1 33 changes
    layer/M2 34 changes
    layer/V2 34 changes
    layer/M3 34 changes
    layer/V3 28 changes
    layer/M4 29 changes
    layer/V4 21 changes
    layer/M5 21 changes
    layer/V5 15 changes
    layer/M6 15 changes
    layer/V6 0 changes
    layer/M7 0 changes
    layer/V7 0 changes
    layer/M8 0 changes
    layer/V8 0 changes
    layer/M9 0 changes
    layer/V9 0 changes
    layer/Pad 0 changes

The masks that change are M1 to M6 and V1 to V5: 11 masks.

Derivation of the ``nets_rerouted`` goal (partition configuration): the fix
joins 13 spares with 13 new nets and adds a load to each of the 16 nets
that it reads (sum bits 0 to 13, pass and running); pass and sum bit 0 also
leave the old bit-0 gate, whose A1 and A2 change: 29 nets. The used inputs
leave the tie-low nets of the 5 clusters that hold the spares: 34 nets whose
pins change (``touched_nets.txt`` of the ECO stage lists them). The goal
allows 20 more, for neighbours that the detailed router may have to move:
at most 54. The sign-off measured 35.

189 spares are left in each partition: 72 flops, 72 inverters, 11 buffers,
9 AO22, 9 NAND2, 9 NOR2 and 7 AOI21 (``spares_left.csv`` of the ECO stage;
``make check-targets``, release run).

Release 2.0's scan patterns still fit release 2.1: no flop was added,
moved or restitched, no scan connection changed (frozen check: ports,
pins, cells and clock tree unchanged), and the project's scan shift passes
through every chain of release 2.1 with release 2.0's chain lengths. No
spare flop was used.

Gate-level bench
----------------

In the release run, ``make netlist-bench`` passed and ``make
metal-mutants`` caught 60 of 60 mutants (above).
In the working checkout at commit 3fecc23, ``make netlist-bench`` passed
the ``workload``, ``capture`` and ``directed`` runs with the ECO
partition's routed netlist in all eight places, and ``make metal-mutants``
caught 60 of 60 mutants: each joined input of a spare, a repeated pair held
together, the select's output, and the old gate's two changed inputs, each
at 0 and at 1. Running held at 1 is caught by the output while no sample is
valid (cycle 46: ``out_valid 0``, a non-zero code).

The first attempt's bench: in its release run, ``make metal-mutants``
caught 66 of 66 mutants. An earlier run, before repeated pairs were held
together, had counted 7 survivors, each a single pin of a repeated pair
held at 1, which leaves the gate's function unchanged (design review, M5).

``make bench-on-2.0-netlist`` ran release 2.1's directed run on release
2.0's routed netlist in the release run's build, after that run, and it
failed as it must::

    test=directed,seed=4  fail  fail  2.0*  BENCH FAIL cycle 244: phase 0 word 233:
    out -8192, expected -8191 with set 0 of 1 (scenario 0), x0..x3 -8192 -3041 -1456 1202
    every run met the expectation (fail), 5 s in all

The release runs do not include this target.

Earlier attempts
----------------

Release 2.0's netlist of the saturation (read from the routed partition):
bits 0 to 12 of the output register each take an AO21 of (pass AND sum
bit) OR high clip, where pass (an AO21x2 with 13 loads) is high for every
valid code but the low clip, and the high clip is an OA21x2. Bit 13 is a
NOR2 of the idle term (reset or no valid input) and "running positive".
The capture memory takes its corrected code from the same register's
outputs, so a fix at the register's input changes the port and the capture
alike. At release 2.0's sign-off the path into bit 0 has 63.6 ps of slack;
pass and the high clip arrive about 0.90 ns and the sign 0.86 ns after the
clock edge, against a required time of about 0.98 ns, and the sum bits
between 0.35 ns (bit 0) and 0.74 ns (bit 12).

The first attempt made bit 0

    running AND NOT (pass AND NOT (sum[0] OR high clip OR (sign AND sum[12:1] = 0)))

so -8192 and the low clip leave as -8191, and every other code is
unchanged. The ECO script (``eco/release_2_1.tcl``, stage
``route-corrector-metal``) finds the register, its saturation and the
sum bits by their connections, builds the zero test of sum bits 1 to 12 as
pairs chosen by arrival, takes for each gate the nearest free spare of a
type that serves it, joins the gates' inputs to the nets and takes them
off their tie nets, moves the register's D pin to the new bit 0, and routes
only the nets whose pins changed.

.. list-table:: Attempts
   :header-rows: 1
   :widths: 6 44 20 30

   * - #
     - where the fix went
     - result (SS)
     - why it was set aside
   * - 1
     - At the register's input, from the saturation's own selects (pass,
       high clip, sign) and the sum bits: 14 spare gates, the release's
       stage. Two variants of the choice of spares were also run: a
       placement-driven repair of the new nets' loads (a cell moved, so
       not allowed) at -60 ps, and leaves chosen by arrival first at
       -105 ps; both were dropped.
     - setup -55.4 ps, hold met (sign-off)
     - The late selects leave room for about one gate and its wires before
       the register. Every form of the function puts the high clip or the
       sign through two gates ahead of the last one, and the x1 spares
       stand 23 to 58 um from the pins of the nets that they join; the
       worst path runs through sum bit 8's full adder, whose weak output
       drives 8.2 fF to a cluster 13 um away (209 ps).
   * - 2
     - At the register's output (``ECO_FIX_AT=output``): the same test on
       the register's Q side, ahead of the port's buffer and of the
       capture's copy.
     - port ``cor_code[0]`` output setup -315 ps (-144 ps TT, -45 ps FF)
     - The partition keeps 30% of the period for its output; the test
       adds three gates and two long wires inside that budget. The top
       path from ``u_corr1`` to ``u_row0`` has 132 ps of slack, so the
       budget cannot simply be moved to the spine.
   * - 3
     - At the spine's south station with the spine's spares (``make
       eco-spine-spares``): the test on each of the eight lanes' code
       between the station's two registers.
     - not built: 12 of the 96 gates needed (8 lanes x 12) have a spare
       within 50 um, 24 within 100 um, 54 within 200 um
     - The spares stand too far from the station for a path of 675 to
       710 ps, and the capture memory in the partition would still hold
       -8192, so port and capture would disagree.

After these three, the record concluded that closing the miss needed a
change of the base layers. The fourth attempt (above) showed otherwise.

A form that drives the D pin from a new gate with pass as its last input
was weighed next and not built. Its measure is
``make eco-bit0-reach`` (``eco/bit0_reach.tcl``), run in the working
checkout on release 2.0's routed partition as make rebuilds it. The
probe finds the bit-0 logic as the ECO script does. It gives each late
input one extra load, the nearest free spare inverter, and reports the
slow-corner arrival there. Wires are estimated from the placement for
every net, so its figures compare with each other and not with sign-off's
extraction::

    bit 0 D pin: required 993.5 ps, slack 55.1 ps before, 23.2 ps with the probe loads
    signal             at its driver  spare        distance  at the spare
    sum bit 12         756.7          spare_10_10  18.1 um   824.7
    sum bit 11         741.2          spare_10_3   18.5 um   829.1
    sum bit 10         712.3          spare_10_8   18.5 um   799.8
    sum bit 9          681.3          spare_10_1   19.4 um   772.8
    pass               913.0          spare_15_5   20.4 um   945.3
    pass's AND5 term   876.9          spare_15_8   20.8 um   897.5
    high clip          916.3          spare_15_10  21.1 um   926.1
    sign select        860.1          spare_15_3   21.8 um   878.5

Of the saturation's nets, only pass tells a low clip from a negative code
in range. A simulation
of the saturation's 75 gates over 20,000 codes, not kept in the project,
compared each of its nets with the two cases. Pass's AND5 term, 36 ps
earlier, matched them for every sampled code above -32,768, but it was 1
for 76 low clips between -40,845 and -32,820, so it cannot stand in for
pass. The sign gate's select input is low for every negative code of a
valid sample (it reaches the spares at 879 ps). Every form therefore takes pass into a spare gate
about 20 um from the register. Pass reaches that gate at 945 ps and the
high clip at 926 ps. That leaves 48 ps to the D pin (993.5 ps) for the
gate and the wire back, or 23 ps to the old AO21's input if that gate
stays in the path. The other inputs of the spare gate must be there by
about 945 ps: the zero test of sum bits 1 to 12, whose last bits reach
the spares at 800 to 829 ps, joined with the sign and bit 0.

The two nearest clusters cannot hold that logic. Cluster 10, by the adder,
has one AO22, one AOI21, a buffer and four inverters. Cluster 15, by the
register, has one AOI21, one NAND2, a buffer and five inverters. The next
logic cells (clusters 9 and 14) stand 30 um away. The sum bits' full
adders took 68 to 92 ps to reach a spare 18 to 19 um away, so a bit taken
30 um away arrives at about 850 to 880 ps. The probe loads alone take
bit 0's slack from 55.1 to 23.2 ps before any gate is added. The form was
therefore not built. These figures rest on wires estimated from the
placement, which are far slower than the sign-off's extraction (design
review, M9). The fourth attempt keeps pass's path as short as this form
would, and the old gate carries the high clip, which this form had to take
through a spare.

The first attempt's spares, each with its distance to the farthest pin of
the nets that it joins (``spares_used.csv`` of the ECO stage, first
release run):

.. list-table::
   :header-rows: 1

   * - node
     - spare
     - cell
     - place (um)
     - distance (um)
   * - bit0
     - ``spare_15_1``
     - AOI21x1
     - 54.3, 78.4
     - 36.7
   * - not_odd
     - ``spare_10_6``
     - AOI21x1
     - 56.5, 52.8
     - 30.3
   * - odd_or_high
     - ``spare_10_4``
     - AO22x1
     - 55.4, 53.6
     - 23.5
   * - zero_bits
     - ``spare_9_10``
     - NOR2x1
     - 29.8, 53.6
     - 27.6
   * - nonzero_high
     - ``spare_9_5``
     - NAND2x1
     - 29.9, 53.3
     - 25.9
   * - zero_pair_5
     - ``spare_9_0``
     - AOI21x1
     - 28.5, 52.5
     - 32.3
   * - zero_pair_4
     - ``spare_14_5``
     - NOR2x1
     - 30.1, 79.0
     - 32.9
   * - nonzero_early
     - ``spare_14_10``
     - AO22x1
     - 29.1, 79.0
     - 26.9
   * - nonzero_middle
     - ``spare_14_0``
     - NAND2x1
     - 29.1, 78.4
     - 25.1
   * - zero_pair_3
     - ``spare_13_7``
     - AOI21x1
     - 5.4, 78.7
     - 57.5
   * - zero_pair_2
     - ``spare_13_0``
     - NOR2x1
     - 4.3, 78.2
     - 58.4
   * - nonzero_low
     - ``spare_15_6``
     - NAND2x1
     - 55.5, 78.4
     - 26.9
   * - zero_pair_1
     - ``spare_16_0``
     - NOR2x1
     - 78.9, 78.2
     - 48.9
   * - zero_pair_0
     - ``spare_16_7``
     - AOI21x1
     - 80.8, 78.2
     - 51.6

First release run (commit c46660b)
----------------------------------

This run, with the first attempt, is kept as a record.
``make signoff SIGNOFF_FLAGS=--release`` was run on a fresh clone of commit
c46660b with an empty build folder. It applied the patches in ``eco/`` to a
copy of the sources for release 2.0 and for release 2.1, rebuilt release
2.0's compact partition and top from them, ran the ECO stage on the routed
partition, wrote the ECO partition's views, signed off the partition and
the top, and ran the project's checks with ``RELEASE=2.1``.
The run exited 2 after 5,701 s (95 minutes): release 2.1 is not signed
off at either level. Verdicts::

    SIGNOFF FAIL corrector_metal (not signed off): 28 passed; failed: slack,
    record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL greenfinch_dpc_metal (not signed off): 24 passed; failed:
    frozen, drc, lvs, slack, levels, goals, record; not applicable: antenna,
    rebuilt, faults

From the partition's report::

    FAIL  slack   fail setup/func/SS: -0.055435 ns (at least 0),
          u_sum_tree.sum_r7[16]$_DFF_P_/QN to u_round_sat.cor_code[0]$_SDFF_PP0_/D;
          1 of 5966 endpoints miss
    PASS  frozen       15 of 15 items passed
    PASS  goals        6 of 6 items passed   (cells added, removed, moved and
                                              resized 0; nets rerouted at most 58)
    PASS  equiv        6 of 6 items passed   (against the patched RTL, resynthesized)
    PASS  rtl, bench, coverage, gatesim, mutants, drc, lvs, power (26.51 mW), ir
    ERROR record  runs/signoff.csv has no row for corrector_metal

The record check fails because no passing run of ``corrector_metal`` was
recorded with ``--record``; none was, since the level does not pass.

From the top's report::

    FAIL  slack   fail min_period/func/SS: -0.016984 ns, u_corr0/clk (the
          partition's Liberty carries its internal miss as a minimum period)
    ERROR frozen  frozen.start is the final layout itself
    FAIL  lvs, drc  fail gds/cells: corrector is not drawn as in its library
    FAIL  levels  build/signoff/corrector_metal/report.json says FAIL
    ERROR goals   this run measured no figure cells_added (and the other
                  frozen figures), since the frozen check did not run

Two of these were faults of the project's top stage for release 2.1, found
in this run and mended since (design review, M7 and M8; see "Top stage
rebuilt" below): the stage copied
release 2.0's routed top, so its GDS still held release 2.0's drawing of
the partition where the sign-off reads the ECO partition's GDS, and its DEF
was the frozen start itself, which the command refuses to compare.

The project's checks in the same run (``RELEASE=2.1``)::

    mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  unclocked  (ps)
    func     slow        -55.4     -443.5       41.4        0.0        725
    func     fast        261.9        0.0        7.2        0.0        725
    shift    slow       3542.1        0.0       28.8        0.0        725
    shift    fast       3721.5        0.0        6.8        0.0        725
    flat timing: FAIL          (the partition's miss, on all eight instances)
    flat clock: PASS           insertion 422.4 ps, skew 44.1 ps
    check-targets: PASS        utilization 54.02%, SLVT 11.16%, aspect 1.31,
                               188 spares left in the partition, farthest
                               logic cell from a spare 16.82 um
    scan shift: PASS           4 of 4 partition chains, 37 of 37 top chains
    reset check: PASS          1072 clk and 381 hclk checks, 0 unknown
    netlist bench: PASS        workload, capture, directed on the ECO netlist
    metal mutants: PASS        66 of 66 caught (directed, extremes)

Release 2.0 against the first attempt, from the two release runs' reports
(the first attempt's column is superseded by the table above):

.. list-table::
   :header-rows: 1

   * - 
     - release 2.0
     - first attempt (commit c46660b)
   * - setup, SS (partition, top, flat)
     - +38.0 ps, +17.2 ps, +17.2 ps
     - -55.4 ps, +17.2 ps (min period -17.0 ps at the partition pins), -55.4 ps
   * - hold (partition, top, flat)
     - +10.6 ps, +7.2 ps, +7.2 ps
     - +11.3 ps, +7.2 ps, +6.8 ps
   * - spares used in each partition
     - 0 of 202
     - 14 of 202
   * - nets rerouted in the partition
     - 
     - 38 touched by the stage, goal at most 58 passed
   * - masks changed
     - 
     - 11: M1 to M6, V1 to V5
   * - IR drop (partition, top)
     - 0.47%, 1.89%
     - 0.47%, 1.89%
   * - power at TT in the workload (partition, whole block)
     - 26.49 mW, 252.41 mW
     - 26.51 mW, 252.58 mW

The first attempt's routed partition was drawn in the same way; the
picture in the project is now the release run's (above).

Top stage rebuilt
-----------------

Commit 9f2a71f gives the top of release 2.1 a stage of its own
(``make route-top-metal``, settings in ``flow/greenfinch_dpc_metal``): it
starts from release 2.0's filled top database (``6_1_fill``), runs the
stock final report with the ECO partition's timing views, and merges the
GDS with the ECO partition's GDS. Its final DEF is byte for byte release
2.0's final DEF, and its GDS differs from release 2.0's in the partition's
drawing. The frozen start of the top is now the DEF of that filled
database, which differs from the final DEF only in a header line and the
order of one row; the command refuses a start with the final DEF's own
content, as the release run showed.

On a build of commit 9f2a71f in the working checkout (empty build folder,
every stage rebuilt from the sources, 8 threads), ``make
signoff-corrector-metal`` and then ``make signoff-top-metal`` (without
``--release``) gave::

    SIGNOFF FAIL corrector_metal (not signed off): 28 passed; failed: slack,
    record; not applicable: antenna, rebuilt, levels, faults     (637 s)
    SIGNOFF FAIL greenfinch_dpc_metal (not signed off): 28 passed; failed:
    slack, levels, record; not applicable: antenna, rebuilt, faults  (1,332 s)

From the partition's report (the same figures as the release run)::

    FAIL  slack   fail setup/func/SS: -0.055435 ns (at least 0),
          u_sum_tree.sum_r7[16]$_DFF_P_/QN to u_round_sat.cor_code[0]$_SDFF_PP0_/D;
          1 of 5966 endpoints miss
    PASS  frozen  15 of 15 items passed
    PASS  goals   6 of 6 items passed   (cells added, removed, moved and
                                         resized 0; nets_rerouted 39, at most 58)

From the top's report::

    PASS  frozen  6 of 6 items passed   (cells added, removed, moved and
                                         resized 0; nets_rerouted 0)
    PASS  drc     3 of 3 items passed
    PASS  lvs     7 of 7 items passed
    PASS  goals   11 of 11 items passed
    FAIL  slack   fail min_period/func/SS: -0.016984 ns, u_corr0/clk;
          8 of 8 endpoints miss (setup slack +17.2 ps, hold +7.2 ps)
    FAIL  levels  build/signoff/corrector_metal/report.json says FAIL
    ERROR record  runs/signoff.csv has no row for greenfinch_dpc_metal

The top's DRC, LVS, frozen check and goals, which failed or could not run
in the release run, pass. What fails at the top is the partition's miss:
its Liberty view carries the internal -55.4 ps path as a minimum period on
the clock pin, and the levels check reads the partition's FAIL. No passing
run exists, so neither level has a row in ``runs/signoff.csv``.

Release 2.0 rebuilt
-------------------

At the end of the work on release 2.1, ``make signoff-release-2.0
SIGNOFF_FLAGS=--release`` was run on a fresh clone of commit 8ee7b71 beside
the working checkout, with an empty build folder and 8 threads. It exited 0
after 2,434 s (41 minutes)::

    SIGNOFF PASS corrector_compact: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_compact: 30 passed; not applicable: frozen,
    antenna, rebuilt, faults
    setup/func/SS 0.03801 ns (partition), 0.017212 ns (top)
    hold 0.010625 ns (partition), 0.007198 ns (top)
    flat timing: PASS (func slow setup 17.2 ps; fast hold 7.2 ps in both modes)
    flat clock: PASS (insertion 422.4 ps, skew 44.1 ps)
    check-targets (utilization 54.02%, SLVT 11.16%, channel 10.20 um, aspect
    1.31, 202 spares in the partition and 419 in the spine), scan shift (4
    of 4 and 37 of 37 chains, longest/mean 1.025), reset check (1072 clk and
    381 hclk checks, 0 unknown): PASS

The lock check ran and passed, and the record check compared every figure
with release 2.0's rows. The figures are release 2.0's own.

An earlier run of the same target, recorded before the fourth attempt:

``make signoff-release-2.0 SIGNOFF_FLAGS=--release`` was run on a fresh
clone of commit 5e5d1d7 in /tmp with an empty build folder. It exited 0
after 4,669 s (78 minutes)::

    SIGNOFF PASS corrector_compact: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS greenfinch_dpc_compact: 29 passed; not applicable: lock,
    frozen, antenna, rebuilt, faults
    setup/func/SS 0.03801 ns (partition), 0.017212 ns (top)
    hold 0.010625 ns (partition), 0.007198 ns (top)
    flat timing: PASS (func slow setup 17.2 ps, fast hold 7.2 ps)
    flat clock: PASS (insertion 422.4 ps, skew 44.1 ps)
    check-targets, scan shift (4 of 4 and 37 of 37 chains), reset check: PASS

The figures are release 2.0's as recorded in its own run record. The lock
check was not applicable there, because the clone's parent folder held no
lock to compare with; ``signoff lock`` in the working checkout passed.
