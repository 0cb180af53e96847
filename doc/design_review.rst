Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and who worked concrete cases through it. A second review of the
plan followed. Each finding below held for the plan, and the design
carries its fix. The last column names the bench run (``+test=NAME``) or
the layout run that shows the fix. Bench runs are listed in the
verification document, under the names of release 1.1's bench, whose
``trials`` run holds the frozen bench's ``align`` and ``stale`` runs.

Two limits of the coverage are known. The ``quiet`` run checks that the
factor stays finite over a few updates without excitation, but an
overflow of the unbounded form would need thousands of updates, which no
short run reaches. The ``long_trip`` run shows settling with a tone and a
gain-only DAC model, because a random 14-term excitation needs more
updates than the run's time allows.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A square term at negative full scale, (-8192)^2 * 2^-13 = +8192,
       wraps to -8192 in 14 bits, so the correction flips sign and the
       engine's term disagrees with the corrector's.
     - high
     - Full 28-bit product, rounded and saturated to [-8192, 8191] by one
       integer rule in the corrector and the engine.
     - ``extremes`` run: runs of -8192 and +8191 on every phase against
       the model
   * - R2
     - With a 2,000-clock loopback round trip, updates used errors
       measured before the last swap, so the weights oscillated.
     - high
     - Each phase records the instant at which its last swap reached the
       DAC port; only errors tagged at or after it are used.
     - ``long_trip`` run: slots alternate update and idle, every update is
       bit-exact and the error falls to a quarter; ``error_edge`` run: a
       slot updates only with the error it tested
   * - R3
     - The forward-factor array needs a back-substitution, which leaves
       the update at about 255 of 256 clocks.
     - medium
     - The inverse form (prepass, K rotations giving the gain, weight
       step) with a cycle-by-cycle schedule, in the adaptation document.
     - ``workload`` run's update figure; the engine's unit bench at
       ``NUM_TERMS`` = 14
   * - R4
     - Coefficients loaded over AHB were lost when adaptation started,
       because the engine's weights were zero.
     - medium
     - Enabling a phase seeds its weights from its active bank and resets
       its factor.
     - ``workload`` run: coefficients loaded over AHB before adaptation
       starts, and every later sample checked against the predicted sets
   * - R5
     - History stores and reads share one SRAM port, and the read schedule
       collides on every slot or on none.
     - medium
     - A store wins, and a read that meets it waits one clock.
     - ``workload`` run: every update checked against the model; the
       partition's unit bench forces the collision
   * - R6
     - Clock-gated coefficient banks never saw the synchronous reset, and
       the engine's memories were stale after it.
     - high
     - Reset ORed into every clock gate's enable; a 128-clock sweep of the
       engine's memories after reset.
     - ``trials`` run: ``rst_n`` alone with trained banks, then
       ``out_code`` equal to ``in_code`` and an update from the initial
       factor
   * - R7
     - The AHB handshake did not survive a reset of one side: a write
       could be repeated or a stale acknowledge could complete the next
       transfer.
     - high
     - Not-ready level after the ``clk`` reset, ERROR while it is up, no
       request while the acknowledge is still high.
     - ``handshake`` run: 44 ``rst_n`` pulses across a transfer, each
       followed by an access
   * - R8
     - Without excitation the inverse factor grows every update until the
       8-bit exponent overflows; a flushed divisor reached the
       reciprocal.
     - high
     - Per-code valid bits in the history; a slot idles on an invalid code
       or an all-zero window; a ceiling on the diagonal; a zero divisor
       skips its rotation.
     - ``quiet`` run: zero codes, gaps and a single tone; the engine's unit
       bench at skipped rotations and the ceiling
   * - R9
     - ``rst_n`` alone cleared the instant counter while the receiver kept
       counting, so every error looked old or paired with the wrong
       window.
     - medium
     - Adaptation stays off after ``rst_n`` until software writes ALIGN
       and enables it again.
     - ``trials`` run: updates resume only after ALIGN is written
   * - R10
     - The partition core was sized before growth, which gave 61 to 67%
       utilization and a pocket behind the SRAMs.
     - high
     - Core sized from the routed estimate, SRAMs stacked against the far
       edge.
     - the floorplan check on the placed partition; the utilization
       script on the routed partition
   * - R11
     - The clock split added up to more than the insertion cap, and RVT
       trees were too slow at SS.
     - high
     - LVT clock buffers, 270 ps top and 260 ps partition, the partition's
       tree measured first.
     - the flat insertion and skew script on the routed top; sign-off's
       clocks check at each level
   * - R12
     - One source point per bump gave 2.7% drop against a 2% share.
     - high
     - Source points spread under each pad; 2.3% for the top and 0.7% for a
       partition.
     - sign-off's ir check at both levels on the routed layouts

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The tag offset shifts tags by whole instants only. If ``rst_n``
       alone restarts the divide-by-16 on another clock than the
       receiver's, the history holds word 16n+5 where the error belongs
       to word 16n, and every update pairs an error with unrelated codes.
     - high
     - ALIGN.STROBE_PHASE picks the clock of the 16 on which the strobe
       falls; LB_LAST and LB_INSTANT let software find it and the offset.
     - ``trials`` run, over all 16 release phases
   * - S2
     - An error aged 255 instants passed the age test although the next
       strobe overwrites its window before the read, and an error kept
       while adaptation was off passed the 12-bit age test after the
       counter wrapped.
     - high
     - Only ages below 255 are used, and a kept error is dropped when its
       age reaches 255, whether or not adaptation is enabled.
     - ``trials`` run: errors aged 251 (used), 256 and 263 (idled)
   * - S3
     - The 230-clock update left out the prepass and the weight step, so an
       update at K = 14 took about 283 clocks against a 256-clock slot.
     - high
     - The schedule overlaps the prepass with the rotations and counts
       every step, in the adaptation document.
     - the engine's unit bench at ``NUM_TERMS`` = 14; ``workload`` run's
       update figure
   * - S4
     - After ``hresetn`` alone, the acknowledge of a read still in flight
       in the ``clk`` domain could complete the next transfer, so a write
       was answered OKAY and never done.
     - high
     - The ``hclk`` side raises a request only while the synchronized
       ``idle`` level is high, and that synchronizer resets to busy.
     - ``handshake`` run: 60 ``hresetn`` pulses with a read in flight,
       each followed by a write that is checked
   * - S5
     - The partition had one window valid bit and no phase input, so a
       window reaching into an invalid previous word was taken as valid,
       and the engine got no code validity back.
     - high
     - ``win_valid[3:0]`` from the row tap and a separate
       ``hist_code_ok`` reply bit.
     - ``trials`` run: phase 0 idles on a window that reaches an invalid
       word, and phase 5, whose window lies in one word, updates

After the first full pass
-------------------------

These cases were found by checking the first full pass against the
requirements on resets and against the verification document's list of
open points. The first is a functional defect, and it is the one change
made to the RTL after its freeze and before release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - An AHB transfer whose address phase met the first or second
       ``hclk`` edge after ``hresetn`` rose was answered OKAY and lost,
       because the slave's state was still held by its reset
       synchronizer. The interface document asked the master to wait for
       the third edge instead.
     - high
     - Two flops without reset keep a transfer taken on either edge, the
       slave holds ``hreadyout`` low through its data phase and starts
       the transfer once it is out of reset. The interface document gives
       the release clock by clock.
     - ``handshake`` run, which failed on the earlier RTL; the spine's
       unit bench; the four-state reset check's first read
   * - T2
     - The specification left open the clock of the first slot after
       INIT_DONE, the clock on which a CTRL write takes effect, the
       STATUS phase field, the exact INSTANT values and the first words
       taken after ``rst_n``, so the bench enumerated a range of slot
       grids and a shifted grid would have passed.
     - medium
     - The interface document counts every register effect from the
       clock on which the crossing takes the request, and the release of
       ``rst_n`` from its first sampled edge. The specification fixes the
       slot grid.
     - ``directed`` run
   * - T3
     - A BANK write meeting the engine's swap of the same phase, and a
       CTRL write on a slot's first clock, had no stated outcome.
     - medium
     - The outcome of each stands in the interface document's table of
       requests that meet.
     - ``directed`` run

Release 1.1
-----------

Both defects below were found after release 1.0 was signed off, so their
fixes are an ECO on the routed top of that release. The frozen RTL and
bench stay as they are, and the fixes with their runs are patches that the
Makefile applies to a copy (``eco/``). The runs named here fail on the
frozen RTL and pass on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T4
     - A transfer met on the first or second ``hclk`` edge after an
       ``hresetn`` release is held with ``hreadyout`` low. If ``hresetn``
       is asserted again while it is held, the hold flops and the slave's
       state clear only on the following ``hclk`` edges, so ``hreadyout``
       stays low on up to two edges of the reset, where AHB-Lite wants it
       high.
     - medium
     - ``hreadyout`` is forced high from the ``hresetn`` port, and the
       slave ignores its second hold flop while its own reset is asserted,
       since a pulse of one edge can leave that flop set into the next
       release (two OR gates in the ECO).
     - ``hreset_hold`` run; the four-state reset check
   * - T5
     - The loopback alignment tests a phase's kept error one register
       ahead of the error and tag that the slot takes. An error registered
       on edge S - 5 of a slot starting on S replaced the tested one
       untested, and if it had been measured before the phase's last swap
       (errors may arrive in any order), the slot updated from a stale
       error. This is the hazard of R2 in a case that the first bench
       kept clear of.
     - high
     - The candidate's error and tag get a second register, the same
       depth as the tests (28 flops in the ECO), so the slot takes the
       error that it tested. A later error waits for the phase's next
       slot. A first fix that refused the candidate while the kept tag
       differed from the tested one was dropped, because a receiver that
       always returns a phase's error on S - 5 would have left that phase
       idle in every slot.
     - ``error_edge`` run, which also fails on the dropped fix

Compact layout (release 2.0)
----------------------------

These cases were found while laying out the compact derivative. None
changes the function. Each was seen to fail in a layout or sign-off run
(run record outline_2) and passes in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With the SRAMs turned on their side to fit the lower partition,
       their M4 pins can only be reached through a via, which the kit's
       abstract shuts off, and their M4 bars run across M4's single
       direction. Routing found no access point on 266 pins, and with an
       opened copy of the abstract the top's DRC found 640 markers of
       M4.W.3 on the bars.
     - high
     - The SRAMs stay upright and stand back to back against the south
       edge, pins facing away from each other, with a 16 um bay in front
       of the capture memory.
     - DRC of both compact levels; the floorplan check's pair arrangement
       in CI
   * - L2
     - The spine's M6 straps ended 0.1 um from the west partitions' pin
       edges, so pins on tracks beside a strap end could not be reached,
       and detailed routing stalled at 11 to 42 violations there.
     - high
     - The partitions' macro grid has a 1.5 um halo, which ends the
       straps 4 um from the pin edge.
     - detailed route of the compact top (no violation), routing check
   * - L3
     - In shift mode ``hresetn`` reaches ``hreadyout`` through two gates
       and the AHB slave's registers through the reset bypass. At the
       compact top those paths missed hold at FF by 11.3 and 7.5 ps, and
       the flow can't see them, because its constraints hold
       ``scan_mode`` low and don't time port to port.
     - medium
     - One delay cell behind ``hresetn``'s input buffer.
     - slack check, shift mode at FF
   * - L4
     - The balanced stitch feeds each partition's scan inputs from spine
       flops, which the RTL ties to the ``scan_in`` ports, so the
       partitions' macro inputs differ from the synthesized netlist in
       equivalence.
     - low
     - The compact top's configuration holds ``u_corr*/scan_in*`` in
       functional mode, where only ``scan_en`` high reads them, as the
       partition's own sign-off proves.
     - equiv and rtl checks of the compact top
   * - L5
     - Synthesis of the patched RTL builds the AHB domain's reset bypass
       as one OA222 with the consensus term (!hresetn | stage 2). With
       ``scan_mode`` low the term only repeats the synchronizer's output,
       but the crossing search follows it into 71 registers of the slave.
     - low
     - Listed as a structural crossing with its reason. Holding the
       bypass net apart in synthesis left the gate as it was. Closed in
       release 3.0: the bypass is an AO22 and an inverter of the kit behind
       the wrapper ``reset_bypass``, which synthesis keeps, so with
       ``scan_mode`` low both reset ports reach only their synchronizers.
       The same consensus term had carried ``rst_n`` to the spine units'
       own reset registers.
     - crossings check of ``greenfinch_dpc_speed``, with no ``other``
       entry and ``rst_n`` ending at its synchronizer alone (pass)
   * - L6
     - The spare cells avoided the macros' halos, written as soft
       blockages, which cover the spine beside the register files and the
       channels, so 1,618 logic cells of the top were up to 88 um from a
       spare.
     - medium
     - The spares avoid only macros and hard blockages, and the rows.
     - spare check of both levels (at most 20 um)
   * - L7
     - One placement put a CKINVDC repeater on a scan port's net, and the
       balanced stitch, which followed only BUF, INV and HB cells, found no
       partition behind the port and stopped.
     - low
     - The stitch also follows CKINV cells.
     - every layout run of the compact top, whose stitch stops on a port
       that reaches no partition; no unit case holds a CKINV cell
   * - L8
     - The compact top's tree, unbounded, spread the partition clock pins
       over 44.1 ps against the 20 ps budget. Bounded at 20 ps, it put them
       276 ps after the clock port, against 270, behind release 1.0's delay
       buffer. All eight register file clock buffers hung on one parent net,
       which slowed it, so the spine's latest sinks came 20 ps late.
     - medium
     - A skew bound of 25 ps, no delay buffer, a BUFx3 on the leaf that
       drives each partition clock pin, and a branch of their own for the
       register file clock buffers.
     - flat clock check of release 2.0 (run record outline_2)

Metal-only change (release 2.1)
-------------------------------

These cases were found while making release 2.1 in metal and vias only, on
release 2.0's routed partition. Each was seen in a run recorded in the run
record of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The symmetric range needs bit 0 of the output register set when the
       sum is exactly -8192 or clipped low. The saturation's selects (pass,
       high clip, sign) reach the register's bit 0 80 to 120 ps before it
       captures, and the nearest spare clusters (x1 gates) stand 19 to
       25 um from the adder and the register. A new gate driving the D pin
       (first attempt) put the high clip through three spare gates and
       sent sum bits 8 and 12 to clusters 48 to 58 um away: setup -55 ps at
       SS. At the register's output it missed the port budget by 315 ps;
       at the spine's south station 12 of the 96 gates needed lie within
       50 um, and the capture's copy in the partition would still hold
       -8192.
     - high
     - Closed by the fourth attempt: the register's own bit-0 gate (an
       AO21) keeps the high clip on its B input and takes running and a
       new select, NOT (pass AND NOT (sum bit 0 OR (sum bit 13 AND sum
       bits 12 to 1 all zero))), so pass and the high clip each cross at
       most one spare gate. The zero test puts the late bits nearest the
       select, and each gate takes the spare with the least summed
       distance to its load and inputs. Setup +2.0 ps at SS with 13
       spares.
     - slack check of the partition's sign-off, release 2.1 (passes since
       commit 3fecc23), ``make netlist-bench``, ``make metal-mutants``
   * - M2
     - With the detailed router's top layer set to M4 to keep the fix low,
       every net of release 2.0 with wire above M4 was routed anew: 2,177
       nets changed where 38 were meant to.
     - medium
     - The router keeps the partition's own layer range, M2 to M6; only the
       changed nets' guides are held to M2 to M4.
     - ``nets_rerouted`` goal of the partition's frozen check
   * - M3
     - The spares' tie-high cells have no net. Taking an input onto one
       gives it a new net, and the frozen check counts such a cell as
       added (3 cells added).
     - medium
     - Where a gate needs a constant one, the input repeats the net of the
       pin beside it (A1 = A2 of an AO22 or an AOI21), so no tie-high cell
       is used.
     - ``cells_added`` goal of the partition's frozen check
   * - M4
     - The first ECO netlists left out the high clip's term and the
       register's reset term on bit 0: the gate-level bench read 8190 where
       8191 was expected, and the equivalence check against the
       resynthesized patched RTL failed on both.
     - high
     - Bit 0 takes the high clip through the same OR as the sum's bit 0,
       and the idle term (reset or no valid input) into its final gate.
     - equiv check of the partition, ``make netlist-bench``
   * - M5
     - Holding one pin of a repeated pair at 1 leaves the gate's function
       as it was: 7 of 66 mutants of the ECO's gates survived for that
       reason alone.
     - low
     - The ECO's record marks the second pin of a pair as a repeat, and a
       mutant holds the pair together.
     - ``make metal-mutants``, whose unit test refuses a repeat without
       a partner
   * - M6
     - The frozen check's layer list names the layers that it holds
       unchanged, not those that the change uses.
     - low
     - The partition's configuration lists V0, V6 to V9, M7 to M9 and Pad,
       the layers that the ECO leaves alone. The masks that change are
       measured by a copy of the configuration that holds every layer
       (``make eco-masks``): M1 to M6 and V1 to V5.
     - frozen check of the partition's sign-off, ``make eco-masks``
   * - M7
     - The top's stage for release 2.1 copied release 2.0's routed top, so
       its GDS still drew release 2.0's partition inside, where the
       sign-off reads the ECO partition's GDS: DRC and LVS of the top fail
       with "corrector is not drawn as in its library".
     - high
     - The top's stage starts from release 2.0's filled top database and
       runs the final report and the GDS merge again with the ECO
       partition's views and GDS.
     - drc and lvs checks of the top's sign-off, release 2.1 (pass since
       commit 9f2a71f)
   * - M8
     - The top's final DEF for release 2.1 was the frozen start itself, and
       the command refuses to compare a layout with itself, so the top's
       frozen check and its goals do not run.
     - medium
     - The top's final DEF is written by its own stage, and the frozen
       start is the DEF of release 2.0's filled top database, from which
       that stage starts; the two differ in a header line and the order of
       one row, and the final DEF is byte for byte release 2.0's.
     - frozen check and goals of the top's sign-off, release 2.1 (pass
       since commit 9f2a71f: no cell added, removed, moved or resized, no
       net rerouted)
   * - M9
     - The measures that set the fourth form aside (``make eco-bit0-reach``)
       estimated every wire from the placement, and put a spare 20 um away
       48 ps short of the D pin for pass. The sign-off's extraction of the
       first attempt, read by a timing run of the project's that is not kept in
       the project, gave 29 ps from pass through a spare AOI21 20 um away
       to the D pin, with 56 ps to spare.
     - medium
     - Spare choices are judged on routed and extracted trials of the ECO
       stage (``signoff run signoff/corrector_metal.toml --only slack``,
       under a minute), not on placement estimates; the probe's record
       says that its figures compare only with each other.
     - run record of release 2.1, fourth attempt

Speed grade (release 3.0)
-------------------------

The speed grade's plan (specification, Speed grade) changes the engine's
pipeline and every budget that the period enters, so it was reviewed
again. The reviewer got only the requirements and that section, worked
cases through it and recomputed its sums. Each finding below held for the
plan as first written, and the section carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The partition keeps 30% of the period at its ports, 240 ps, while
       its own clock insertion may take up to 260 ps, so an output whose
       budget counted from the clock pin would be short before its
       clock-to-output delay.
     - high
     - The plan states that both levels count port budgets from their own
       mean clock arrival at the registers (``at_mean_arrival`` in the
       constraints), so the insertion lies outside the 240 ps, which then
       holds only the clock-to-output delay and the wire to the pin, or
       the wire and setup.
     - slack check of ``corrector_speed`` (output setup +56.7 ps at SS)
   * - S2
     - The code inputs kept 1.4 ps on release 2.1's layout, and a port
       register clocked 10 ps earlier in the new layout would miss by
       8.6 ps. The plan's only latency reserve was promised to the window
       bus.
     - high
     - The north port's registers stay at the pin field, the input gets
       its own figure from the new layout's sign-off, and a miss there is
       closed by placement and the input buffer, never by a latency
       stage.
     - slack check of ``greenfinch_dpc_speed`` and flat timing, release 3.0
       (+102.2 ps into the north port's registers)
   * - S3
     - The loopback round trip was budgeted in clocks, but the receiver's
       path is fixed in time: 1,700 clocks at 888.8 ps are 1,511 ns, and
       1,665 clocks at 800 ps only 1,332 ns, 179 ns (12%) less.
     - medium
     - The plan and the integration notes give the limit in time, 1,332 ns
       for an update in every slot. A longer round trip gives fewer
       updates, never stale ones.
     - ``long_trip`` run (a round trip that skips slots)
   * - S4
     - Only the code inputs had a figure at 800 ps. The loopback input
       keeps 355 ps after its 445 ps delay, 90 ps less than the code
       input, and the corrected-code output 400 ps less the south
       registers' clock arrival.
     - medium
     - The sample path table gives both ports' slack on the new layout.
     - flat timing, release 3.0 (loopback +56.5 ps, corrected codes
       +87.6 ps)
   * - S5
     - The plan named a mid-spine station in each direction as the
       reserve, but both together would make 14 clocks against the limit
       of 13.
     - medium
     - One reserve station only, on the window bus to the far pair. The
       return path keeps 44.2 ps at the partition and 558.7 ps to S, so
       it needs none.
     - flat timing, release 3.0 (window bus to row 3 +110.8 ps)
   * - S6
     - The update was said to end on S + 205 while the last coefficient and
       the swap come on S + 207 and S + 208, so the busy time and the
       margin looked wrong.
     - low
     - The plan gives the offsets: ``cmd_update`` on S + 8, an engine
       event on the engine's clock c issues on S + 8 + c and reaches the
       partition four clocks later. The swap issues on S + 204, ``busy``
       falls on S + 205 (UPDATE_CYCLES reads 205), and the partition's
       bank select changes on S + 208.
     - ``engine``, ``workload`` and ``directed`` runs (UPDATE_CYCLES and
       the bank edges)
   * - S7
     - The plan said that the partitions closed by sizing, while its table
       showed them 86.8 ps short inside on release 2.1's layout.
     - low
     - The plan says what closed them (synthesis at the new period, on the
       symmetric range written as RTL), with the partition's utilization
       and SLVT share from the new layout.
     - sign-off and targets check of release 3.0

Power recovery (release 3.1)
----------------------------

The plan for release 3.1 (specification, Power recovery) adds clock
gates, so it was reviewed again. The reviewer got only the requirements
and that section and worked through missed loads at a gate's first and
last clock, the coefficient swap, the capture and history writes, each
reset alone in mid-traffic and scan shift. The gates themselves held in
every access and reset case. Each finding below held for the plan as
first written, and the section carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With the spine unchanged at 47.8 mW, eight partitions at exactly
       26.50 mW give 259.8 mW, over the block's 252.5 mW, so the gap of
       2.49 mW a partition was the wrong need. The SRAM figures did not add
       up to the macro group's 13.0 mW.
     - medium
     - The plan names the block limit as the binding one (3.41 mW a
       partition) and splits the macro group into the specification's
       6.0 mW, 6.72 mW of clock pins and 0.27 mW of other pins.
     - power check and goals of release 3.1 at both levels
   * - P2
     - The requirements give 1.125 GHz and no power limit, while the plan
       works at 800 ps against 26.50 mW and 252.5 mW.
     - medium
     - The plan says that the period is the speed grade's and that the
       power limits are the release's own targets, held as goals in its
       sign-off configurations. Release 2.1 stays the 1.125 GHz grade.
     - sign-off of release 3.1 (goals on the period and the power)
   * - P3
     - The gates' enables were said to be observed through the scan
       flops that drive them, but those flops only control them. The
       enable and test-enable pins, the latch and the gated clock reach
       no scan flop, since only the macro is behind each gate.
     - medium
     - None in the design: release 3.0's ``ce_in`` logic was already seen
       only through the macro. The plan and the verification document
       list these faults as not observed by the chains.
     - none (listed in the verification document)
   * - P4
     - A gate held open by a fault or a mutant changes no port, because
       read data is used only after an access, so no functional test
       shows that the gate closes.
     - medium
     - The partition's power goal is the test: a gate held open puts the
       partition back near 29.0 mW, over 26.50 mW. The mutant check
       replaces a mutant that only holds a gate open by its proof that no
       output changes.
     - power check of release 3.1 (partition goal), mutant check
   * - P5
     - The gate added its delay to the SRAM's clock, with no check
       against the insertion and skew limits or hold into the macro.
     - medium
     - The first layouts put the SRAM's clock at 228 ps and 216 ps at SS
       against the flops' 135 to 177 ps. The gate now sits one stage
       higher in the tree with no buffer of its own, and the SRAMs'
       clocks arrive within the flops' range. The plan gives the
       arrivals, the hold into the macros at FF and the read paths'
       setup slack.
     - sign-off slack at SS and FF in both modes, flat clock check,
       release 3.1
   * - P6
     - The saving depends on the activity that the power run gives the
       gated clock. With a default rate it would show no saving, or half.
     - medium
     - The plan says that the power check takes every pin's activity,
       clock pins included, from the workload on the routed netlist, and
       gives the measured rates (history 6.26%, capture none). The run
       record compares the macro power before and after.
     - power check of release 3.1, run record power_1
   * - P7
     - The enable slacks came from a layout that the plan then changed,
       and were said to be without the derate.
     - low
     - The slacks are taken again from the layout that release 3.1 builds,
       with the constraints' 5% derate and 27 ps uncertainty (191 ps and
       260 ps at SS), and the longer path is explained.
     - sign-off slack of release 3.1
   * - P8
     - Figures from the SRAM model were not marked as estimates, and the
       engine's memories were called register files where the
       requirements call them SRAMs.
     - low
     - Marked as model estimates, and the requirements' term is used.
     - none needed
   * - P9
     - Each gate was said to bring a new clock buffer, so four cells a
       partition, and forcing the gates on in shift clocks the macros at
       random addresses.
     - low
     - With P5's fix the gate has no buffer and release 3.0's two SRAM
       clock buffers are gone, so the cell count stays. In shift the
       macros see every clock as in release 3.0, and hold into them in
       shift mode is timed at FF.
     - sign-off slack (shift mode, FF) of release 3.1

Spine mends (releases 3.2 and 2.2)
----------------------------------

The first three defects below were found in releases 3.1 and 2.1 after
their sign-off, all in the spine's own RTL. Both releases have the same
lines, so each gets the same mend and a new top: release 3.2 on release
3.1's partition, release 2.2 on release 2.1's. The runs named for S1 to S3
fail on release 3.1's and 2.1's RTL and pass on 3.2's and 2.2's. The runs
named for S4 fail on the RTL of releases 3.2 and 2.2 at commit 001fcf7
and pass on the present one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The freshness test refused only errors measured before the
       engine's swap. After an ALIGN write (new STROBE_PHASE and
       TAG_OFFSET) and ADAPT_EN at once, with a round trip of about 3,000
       clocks, an error measured before the write arrives later, the new
       TAG_OFFSET makes it look young, and a slot pairs it with another
       word's window. After ``rst_n`` alone the same happens, since the
       reset clears the swap's record. The first update after a seed is
       nearly a full step, so the coefficients jump.
     - high
     - An ALIGN write is an event of every phase, as the engine's swap is
       of its own phase: errors measured before it are refused
       (specification, Loopback alignment). The register hub sends a
       one-clock pulse to the loopback alignment, which starts the event
       instant as the swap does. ``rst_n`` needs no event of its own,
       because adaptation needs an ALIGN write after it.
     - ``realign`` (in the ``error_edge,realign,reload`` entry), at
       power-on and after ``rst_n``
   * - S2
     - A BANK write changes phase P's coefficients, but an error measured
       with the old set was still used after ADAPT_EN seeded P from the
       new one: five or six of the eight first updates after a reload of
       every phase did so.
     - high
     - A BANK write that swaps P's banks is an event of phase P.
     - ``reload`` (same entry)
   * - S3
     - ``hresetn`` is asserted asynchronously, and the AHB slave's request
       flop, the 47 flops of the held word, ``early``, ``early_held`` and
       the state took the synchronizer's output into their next values.
       A fall inside the setup and hold window of the edge on which a
       held request rose could send the request with part of the previous
       transfer's address, direction or data, and the ``clk`` side would
       perform that access.
     - high
     - The slave's reset is a registered copy of the synchronizer's first
       stage, so with ``scan_mode`` low it changes only on ``hclk`` edges
       and keeps the release edges. On the edge after the fall the slave
       accepts as from reset, so the master's IDLE still gets its
       zero-wait OKAY. A held request that rises on the first edge after
       the fall is done exactly once (interface, Release of ``hresetn``).
     - the spine's unit bench (``tb_crossing``: no next value of the
       slave moves between ``hclk`` edges while ``hresetn`` falls at
       seven points inside the cycle), ``hreset_hold``
   * - S4
     - Found in releases 3.2 and 2.2 after their first sign-off, from S3's
       mend: the slave's state is reset one edge after ``hresetn`` falls,
       so on the edge of the fall it could still enter or stay in an ERROR
       state. After a one-edge ``hresetn`` that met the first cycle of an
       ERROR response, or the edge on which the ``clk`` side's ERROR
       answer arrived, edge 1 of the release answered the master's IDLE
       with a one-cycle ERROR.
     - high
     - ``hresp`` is low while the slave's registered reset is low
       (interface, Release of ``hresetn``). The same line is in both
       releases, whose tops are laid out again.
     - ``hreset_hold``: a fall in every cycle of four ERROR transfers, two
       that the slave refuses and two that the ``clk`` side answers with
       ERROR, with resets of one and two edges, each checking edge 1 of
       the release
