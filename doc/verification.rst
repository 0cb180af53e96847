Verification
============

The top-level testbench (``tb/greenfinch_tb.sv``) was written from the
specification and the interface document, not from the RTL. It drives the
design's ports only, checks every output sample bit for bit, and predicts
the adaptation with the reference model in ``model/``. The model writes the
vectors that the bench reads into ``tests/cases/`` (``python3
tests/gen_cases.py``); each file's first line names the command and the
``NUM_TERMS`` it was made for, and the bench refuses stale files.

The bench runs in Verilator, as the sign-off command runs it, and in the
four-state simulator (``tb/run.sh`` and ``tb/run.sh --four-state``). Each
run ends with ``BENCH PASS`` or stops at the first ``BENCH FAIL`` line, and
a watchdog ends a hung run. The twelve runs of release 1.1 take about 10
seconds together in Verilator, and about 9 in the four-state simulator.
Release 1.1's bench is the frozen bench with the ECO's patches applied
(``eco/``): they add ``hreset_hold`` and ``error_edge``, and fold the
frozen bench's ``align`` runs and ``stale`` into ``trials``. The frozen
bench, which passes on the release 1.0 RTL, keeps its own twelve runs.

Timing is checked at exact clocks. The bench counts ``clk`` edges from edge
0 of each release of ``rst_n`` (the interface document, section Resets) and
works out the edge K of every AHB access from the ``hclk`` edge of its
address phase and the edge that answered the access before it, as the
interface document's access timing gives them. After every release, in
every run, the output checker takes the word sampled on edge 3 as the first
word, with a zero previous word, and requires ``out_valid`` low for every
word sampled before it. The model (``model/timing.py``) holds the same
edges, so the slot grid, the edge that CTRL writes must reach and the first
word that each update corrects are predicted once, with no range. A CTRL
write in the scenario runs must be taken inside a window of edges that the
model was given, and the model refuses a window that holds the last edge
that some slot follows, so every run has one predicted outcome.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``+test=workload``
     - All eight phases stream valid words. Latency markers, starting
       coefficients loaded over AHB, the alignment procedure, adaptation on
       all phases for four updates each, and an ``hresetn`` pulse during
       adaptation whose INFO read on ``hclk`` edge 1 after the release must
       be answered OKAY with INFO's value. Every sample is checked against
       the predicted coefficient sets, and each update's first corrected
       word against the model's. UPDATE_CYCLES must read 170. Prints the
       latency of each phase (``latency phase 3: 12 clocks``), the worst
       and the spread, and ``FIGURE samples_per_cycle``,
       ``latency_cycles``, ``latency_spread_cycles`` and
       ``update_busy_cycles``.
   * - ``+test=extremes +seed=3``
     - Runs of -8192 and +8191 on every phase against the model, output and
       product saturation with a coefficient on every product term, 12 BANK
       swaps under random traffic (every sample matches one whole set),
       coefficient readback.
   * - ``+test=capture +seed=5``
     - Capture with ``in_valid`` gaps on all eight phases, each read back
       at 30 pairs of both parities (so both halves of a memory word), a
       capture memory read while BUSY (ERROR), re-arm, DONE.
   * - ``+test=registers +seed=2``
     - Reset values, transfer size and alignment, the address map,
       read-only refusals, CTRL refused before ALIGN, the engine window
       after the sweep, IDLE and BUSY transfers, an INCR4 burst. On every
       partition: writes to COEF_LIVE and the capture memory refused, and
       two distinct sets read back through BANK, COEF_LIVE and COEF_NEXT
       in both bank orders. Then ``scan_mode`` high: after ``rst_n`` the
       clock phase counter (LB_LAST[19:16]) must read 2 more than after
       the same release in functional mode, and a write whose address
       phase meets the first ``hclk`` edge after ``hresetn`` rises must be
       done.
   * - ``+test=handshake +seed=7``
     - 44 one-clock ``rst_n`` pulses stepped across a write or a read, each
       followed by an access. ``hresetn`` pulses with the bus idle, then 64
       more stepped across a read in flight, while words stream. Each is
       followed by a write or a read whose address phase meets ``hclk``
       edge 1 or edge 2 after the release. ``hreadyout`` must stay high
       while ``hresetn`` is low and be low in the first cycle of that
       transfer's data phase. The transfer must end OKAY, the write must
       read back and the read must return the register's value.
   * - ``+test=hreset_hold``
     - ``hresetn`` asserted again while the slave holds a COEF_NEXT write
       met on ``hclk`` edge 1 or 2 of a release, or while a BANK write is
       in the crossing, in 18 cases. In four of them ``hresetn`` stays low
       for 16 edges, as a reset controller would stretch it: the write held
       from edge 1 or 2 and cut in its first data cycle, the write held
       from edge 1 and cut in its second, and the crossing. The other 14
       keep it low for one edge or for two, with the write held from
       either edge and cut in either data cycle, and in the crossing.
       ``hreadyout`` must be high on every edge while ``hresetn`` is low.
       Edge 1 of the next release ends the data phase of the IDLE transfer
       that the master drove on the last edge of the reset, so it must see
       a zero-wait OKAY (``hreadyout`` high and ``hresp`` low). The first
       transfer of that release is a BANK write (a BANK read after the
       crossing case) on edge 1, or on the held write's own edge after a
       16-edge reset, and must end OKAY. Short resets in the first data
       cycle are run again with the BANK write on edge 3, after the release,
       because a transfer on edge 1 or 2 would hide a hold flop that starts
       the dropped write. The held write must not be done and every BANK
       write must swap exactly once, which the BANK index, both banks and
       every output sample show.
   * - ``+test=trials``
     - Trials of one update each after ``rst_n`` alone, with the receiver
       running on. First ``rst_n`` is released at each of the 16 clocks of
       the receiver's instant. After each release ``out_code`` must equal
       ``in_code`` (trained banks cleared) and CTRL is refused before
       ALIGN, then the alignment procedure and one update from the initial
       factor follow. Then a window that reaches into an invalid word idles
       phase 0 while phase 5 updates, an error aged 256 on arrival is
       dropped, and a kept error aged 251 at its slot is used while one
       aged 263 is not.
   * - ``+test=long_trip``
     - A 2,000-clock loopback round trip: slots alternate update and idle,
       every update is bit-exact, and the mean error falls to a quarter.
   * - ``+test=quiet``
     - Zero codes, gaps, then a single tone: idle slots counted, updates
       bit-exact, no saturated exponent in the engine's state.
   * - ``+test=engine``
     - Phase 6 is seeded from coefficients loaded over AHB and updated
       once from a directed window and a forced error of 300. The window
       has x0 = -8192, whose square term saturates at +8191, and x1 = 0,
       which makes five terms zero while the factor's off-diagonal values
       are still zero. The error drives coefficient 0 to +32767. COUNT,
       both banks and all 126 values of the phase's engine state are
       compared with the model. Then seven phases are seeded while COEF_NEXT
       writes and reads of the eighth wait on the seeds' bank reads, and
       the engine state is compared again. UPDATE_CYCLES reads zero after
       reset and 170 after the update.
   * - ``+test=directed +seed=4``
     - Short checks at exact edges, with words streaming throughout.
       Release of ``rst_n``: errors on ``lb_valid`` during the reset and on
       edges 0 to 2 are dropped, the one of edge 3 is taken (LB_LAST,
       LB_INSTANT), a write in the first ``hclk`` cycle ends with the
       two-cycle ERROR and has no effect, and releases are repeated until
       ``hclk`` edges lie close to either side of ``clk`` edge 11, where
       the second edge after it must end with ERROR and the third be
       served. Counters: INSTANT read at many edges K, around strobes and
       across two STROBE_PHASE writes timed so that a change one clock
       early or late shows, and STATUS read on K = 128 and K = 129
       (INIT_DONE) and either side of the phase field's change before
       slots 1 and 2. CTRL writes taken exactly 5, 4 and 3 edges before a
       slot of the phase they enable: only the first seeds at that slot
       (SEED_PENDING), the other two phases stay pending until their next
       slot and clear on it. BANK writes on four phases whose ADAPT_EN is
       cleared during an update, taken on S + 167, S + 169 and, with
       STROBE_PHASE 2, on S + 169 and S + 170. The refused ones end with
       ERROR, the others swap after the engine. The bank index, both
       banks, COUNT, UPDATE_CYCLES (171) and every output of the phase are
       checked, with the update's first word on S + 169 (S + 170) and the
       BANK swap's on K + 2.
   * - ``+test=error_edge``
     - Errors registered on the edges just before a slot, in two releases
       of ``rst_n`` at STROBE_PHASE 2 (history reads meet a store) and 9.
       After the seeds come rounds of eight slots, one of each phase. The
       first three rounds copy a receiver that registers the errors of a
       phase 128 clocks apart, one of them on S - 5, and every slot must
       update from the one on S - 133. In the later rounds the slot's
       phase gets an error on one of the edges S - 8 to S - 1, every edge
       once: alone, after an earlier error of the phase registered 300
       clocks before the slot (with a valid or an invalid window), as a
       stale error measured before the phase's previous swap, or as the
       earlier error sent again with a new value. A round without errors
       follows most of them, so an error that waited is seen to be used
       or refused at the next slot. COUNT of the phase is read early in
       every slot, served between S + 12 and S + 170, and again after the
       slot. Every sample is checked against the predicted coefficient
       sets, so an update from another error shows there too.

Unit benches
------------

Each unit has a short bench of its own under ``tests/unit/``: the corrector
against its own reference arithmetic (random windows, swaps at random
times, history stores and reads meeting on the port, capture, register
errors), the engine against the bit-accurate model at ``NUM_TERMS`` = 8, 12
and 14 (which also gives the update's clock count at 14), and the spine's
crossing, alignment and pipeline with random clock ratios and resets at
every handshake step.

Defects found
-------------

``error_edge`` found that release 1.0 tested the error kept for a slot's
phase one clock before it took that error. The tests saw the error kept
after edge S - 4, while the slot took the one kept after S - 3, so an error
registered on S - 5 reached the update untested. Errors can arrive in any
order, so such an error could have been measured before the phase's last
swap, and the update would be the stale one that finding R2 of the design
review rules out. On the release 1.0 RTL the run fails at its first slot
with errors on S - 5, where the update used the later error, in Verilator
and in the four-state simulator alike:

::

  BENCH FAIL cycle 3330: phase 3 word 3319: out -2041, expected -1956 with set 0 of 9 (scenario 0), x0..x3 -1956 3510 -2695 -12

Release 1.1 passes the error and its tag through the same two registers as
the tests, so a slot takes exactly the error it tested, and later errors
wait for the phase's next slot (the interface document, section Loopback
port).

A first fix was tried and dropped. It kept one register and made the
candidate usable only while the kept tag still equalled the tested one, so
a new tag on S - 5 idled the slot. That is safe, but a receiver whose
errors of a phase always land on S - 5 then idles that phase in every
slot. The receiver is not reset by ``rst_n``, so this happens at one of the
16 release clocks. The three starve rounds of ``error_edge`` are that
case, and the run fails on this fix at the first of them, again in both
simulators:

::

  BENCH FAIL cycle 3187: slot on edge 2949 of phase 3 (errors on S - 5 and 128 clocks before): COUNT 0 updates 1 idles early in the slot, model 0 and 0 for an update

Checks seen to fail
-------------------

Every check above was run once on a bad input and failed. The ``hresetn``
checks failed on the slave of commit c5418ea, which loses a transfer on
``hclk`` edge 1 or 2 and answers it OKAY. With that file in the design
list (``tb/run.sh --design``) ``handshake`` and ``workload`` fail, and the
other nine runs pass:

::

  workload     FAIL  read of 00000000 on edge 1 after hresetn: hreadyout high in the first cycle of its data phase
  handshake    FAIL  write of 00008004 on edge 1 after hresetn: hreadyout high in the first cycle of its data phase
  BENCH FAIL cycle 6571: write of 00000301 to 00008004 on edge 1 after hresetn (bus idle) answered AHB_OKAY, reads back 00000000
  BENCH FAIL cycle 6583: read of 00008008 on edge 1 after hresetn (bus idle) answered AHB_OKAY with 00000000, the register holds ffffa5a5
  BENCH FAIL cycle 6599: write of 00008004 on edge 2 after hresetn: hreadyout high in the first cycle of its data phase

The other checks were shown to fail on a copy of the bench, under
``build/``, in which the documents' edges can be moved by one, and on
copies of the model and the RTL. The first line of each failing run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - first failure
   * - first word taken on edge 2 or 4
     - ``out_valid`` low for the word of edge 2, or high for the word of edge 3
   * - ready on edge 10 or 12
     - write on the third ``hclk`` edge after it refused (10), or on the second served (12)
   * - INIT_DONE on edge 129 or 131
     - STATUS read on K = 128 or 129
   * - first slot on edge 132 or 134
     - STATUS phase field, SEED_PENDING after a CTRL write
   * - counters copied after K or K + 2
     - INSTANT clock phase
   * - CTRL followed up to S - 4 or S - 6
     - SEED_PENDING after the write taken on S - 4 or S - 5
   * - STROBE_PHASE effective on K + 4 or K + 6
     - instant count after the write
   * - BANK refused up to S + 167 or S + 169
     - BANK write on S + 169 (STROBE_PHASE 2, or not)
   * - first new word S + 168 or S + 170
     - output of the updated phase, and in ``trials`` the update word
   * - BANK effect on K + 5 or K + 7
     - output of the phase after the BANK swap
   * - UPDATE_CYCLES 171
     - UPDATE_CYCLES in ``directed`` and ``workload``
   * - history collision at STROBE_PHASE 3
     - BANK write, and the update word of a trial
   * - answer rule H + 5 instead of H + 4
     - INSTANT read right after another read
   * - model: first slot on 134, or first new word S + 170
     - ``workload``: an update's first corrected word
   * - RTL: slave that does not refuse before ready
     - write on ``hclk`` edge 2 after ``clk`` edge 11 answered OKAY
   * - model: slot takes errors up to S - 7
     - ``error_edge``: COUNT early in the slot on edge 11397, late error on
       S - 6 alone
   * - model: slot takes errors up to S - 5, whether tested on S - 6 (the
       release 1.0 rule) or on S - 5
     - ``error_edge``: output of phase 3 after the slot on edge 2949,
       errors on S - 5 and 128 clocks before
   * - model: a new tag on S - 5 idles the slot (the dropped first fix)
     - ``error_edge``: COUNT early in the slot on edge 2949, errors on
       S - 5 and 128 clocks before
   * - model: a slot's history read clears the flag whatever tag came in
       since
     - ``error_edge``: COUNT early in the slot on edge 23429, the round
       after an earlier error with an invalid window
   * - model: no swap test
     - ``error_edge``: COUNT early in the slot on edge 9093, the round
       after the starve rounds
   * - RTL: release 1.0
     - ``error_edge``: output of phase 3 after the slot on edge 2949
   * - RTL: the dropped first fix
     - ``error_edge``: COUNT early in the slot on edge 2949
   * - early COUNT read started six edges before the slot
     - ``error_edge``: early COUNT read of the slot on edge 2949 served on
       edge 2955

On the slave of release 1.0 ``hreset_hold`` fails in every case.
``hreadyout`` is low on the first one or two edges of each reset that
meets a held transfer, and on the first edge of a reset during the
crossing, because the slave's state and hold flops clear only on ``hclk``
edges. After a one-edge reset in the held write's first data cycle it is
also low on edge 1 of the next release. Some of the lines:

::

  BENCH FAIL cycle 3293: write held from edge 1, hresetn low for 16 edges from data cycle 1, BANK write on edge 1: hreadyout 0 on hclk edge 1 of 16 with hresetn low
  BENCH FAIL cycle 3296: write held from edge 1, hresetn low for 16 edges from data cycle 1, BANK write on edge 1: hreadyout 0 on hclk edge 2 of 16 with hresetn low
  BENCH FAIL cycle 9273: BANK write in the crossing, hresetn low for 16 edges: hreadyout 0 on hclk edge 1 of 16 with hresetn low
  BENCH FAIL cycle 10328: write held from edge 1, hresetn low for 1 edge from data cycle 1, BANK write on edge 1: hreadyout 0 on hclk edge 1 of 1 with hresetn low
  BENCH FAIL cycle 10331: write held from edge 1, hresetn low for 1 edge from data cycle 1, BANK write on edge 1: hreadyout low on edge 1 after the release

A first fix drove ``hreadyout`` high from the ``hresetn`` port and nothing
more. It passed the 16-edge and two-edge cases and the crossing, and failed
the four cases with a one-edge reset in the held write's first data cycle.
That reset clears the first hold flop and sets the second, which then kept
``hreadyout`` low on edge 1 of the next release:

::

  BENCH FAIL cycle 10331: write held from edge 1, hresetn low for 1 edge from data cycle 1, BANK write on edge 1: hreadyout low on edge 1 after the release
  BENCH FAIL cycle 12293: write held from edge 1, hresetn low for 1 edge from data cycle 1, BANK write on edge 3: hreadyout low on edge 1 after the release
  BENCH FAIL cycle 16224: write held from edge 2, hresetn low for 1 edge from data cycle 1, BANK write on edge 1: hreadyout low on edge 1 after the release
  BENCH FAIL cycle 18189: write held from edge 2, hresetn low for 1 edge from data cycle 1, BANK write on edge 3: hreadyout low on edge 1 after the release

A BANK write meant for edge 1 is then taken on edge 2, because the bench's
master extends the address phase as AHB requires, and it is done once, so
nothing else fails. The slave of release 1.1 also ignores its second hold
flop while its synchronized reset is asserted, and the run passes on it.
Both results are the same in Verilator and in the four-state simulator.

The run's other checks were seen to fail in the four-state simulator on
these inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - failure
   * - slave whose second hold flop keeps its value through ``hresetn``
     - On the first fix, ``hreadyout`` low on edge 1 after the release and
       the held write done. On the slave of release 1.1, after a one-edge
       reset in the first data cycle, ``hreadyout`` low on edge 3 with the
       BANK write there, and the held write done
   * - slave of release 1.1 that raises ``hresp`` while its second hold
       flop is set and its reset asserted
     - ``hresp`` high on edge 1 after each one-edge reset in the first
       data cycle
   * - ``hreadyout`` forced low after the first one-edge reset
     - ``hreadyout`` low on edge 1 after the release, then the BANK write's
       address phase never taken (after 400 ``hclk`` cycles)
   * - slave that refuses every held transfer
     - BANK write, and in the crossing case BANK read, on edge 1 after the
       release ended with ERROR
   * - slave of commit c5418ea
     - ``hreadyout`` high in the first cycle of the held write's data phase
   * - ``hresetn`` asserted in the crossing write's first data cycle, before
       its request rises
     - BANK reads the old index (the write was dropped)
   * - ``hresetn`` asserted after the crossing write has ended
     - the write ended before ``hresetn`` fell
   * - edge monitor not started
     - ``hreadyout`` checked on 0 edges of each reset
   * - a second swap predicted for the crossing write
     - phase 7 showed 2 of its 3 predicted sets

Release 2.1: symmetric range
----------------------------

Release 2.1's bench is release 2.0's with ``eco/symmetric_code_bench.patch``
applied to a copy, as for release 1.1; the frozen bench is not edited. The
patch changes the model's final saturation to [-8191, +8191] (the product
terms keep their own ``sat14``), regenerates the ``extremes`` cases, and adds
a section to the ``directed`` run:

* input -8192 at zero coefficients, which leaves as -8191 12 clocks later,
  and -8192 + 2^k for k = 0 to 12, which leave unchanged;
* coefficients that drive the sum below -8192, to exactly -8192, to
  exactly -8191 and -8190, and to +8191 and above, on all eight phases;
* two sets, one clock after the other, whose sums on each phase go
  between the two limits and just beyond them;
* a capture of phases 5 and 2 armed over these words, whose pairs are read
  back: the corrected code in bits [29:16] must equal the code that left on
  ``cor_code`` for that sample.

The RTL bench ran the patched bench on the patched RTL (``make
check-eco-2.1``, in CI). The gate-level bench (``scripts/netlist_bench.py``)
runs the top-level bench with the routed partition netlist in all eight
places and the spine's RTL, in the project's simulator, without delays:

* ``make netlist-bench``: the ECO partition's netlist passes the
  ``workload`` (latency 12 on every phase), ``capture`` and ``directed``
  runs;
* ``make bench-on-2.0-netlist``: release 2.0's routed netlist fails the
  ``directed`` run on the new cases, as it must (run record of release 2.1);
* ``make metal-mutants``: every input pin that the ECO joined (the spares'
  inputs and the two changed inputs of the register's own bit-0 gate), and
  the fix's output, is held at 0 and at 1 in turn, switched at run time,
  and the ``directed`` and ``extremes`` runs must fail (60 of 60 caught,
  run record of release 2.1). An input that repeats the
  net of another pin of its gate (the ECO's stand-in for a tie-high) is
  held together with that pin, because holding one of the pair alone
  leaves the gate's function as it was.

Gaps of release 2.1's checks:

* The gate-level bench starts from X and runs without cell or wire delays;
  timing is the sign-off's.
* A mutant is applied to all eight partitions at once, since they share one
  netlist.
* The corrector's unit bench (``tests/unit/corrector``) tests the frozen
  RTL, whose saturation is release 2.0's; release 2.1 is checked at the
  top only.
* The INFO register's version field is not changed by the metal fix, so
  software cannot tell release 2.0 from release 2.1 by reading it.
* The capture check searches three pairs either side of the expected
  first pair, so it does not pin the first pair to the edge that the
  interface document gives (section Partition registers, CAPTURE).

Release 3.0: speed grade
------------------------

Release 3.0's bench is release 2.1's with ``eco/speed_grade_bench.patch``
applied to the speed grade's copy (``make speed-source``); the locked bench
and its cases are not edited. The patch:

* expects INFO's version field to read 0x30 wherever the bench reads INFO.
  The patched bench fails on release 2.1's RTL, which reads 0x01
  (``registers`` run: "read of 00000000 gave 0000010e, expected 0000300e");
* moves every edge that the engine's added stages move by 35 clocks
  (UPDATE_END 205, FIRST_NEW_WORD 204, the bank select on S + 208 and the
  last refused BANK write on S + 203) in the bench and the model, and the
  cases that ``tests/gen_cases.py`` writes from the model. With the old
  constants the new RTL fails the ``engine``, ``workload`` (UPDATE_CYCLES
  read 0xcd against 0xaa) and ``directed`` runs;
* makes the AHB master find edge K from the ``clk`` side's idle report, at
  the fourth ``clk`` edge after the answering ``hclk`` edge H, instead of
  taking A1 no earlier than H + 4. That shortcut holds only while three
  ``clk`` periods are longer than one ``hclk`` period. At 800 ps the
  locked bench failed its ``directed`` run on release 2.1's own RTL
  (INSTANT read predicted on edge 55 and taken on edge 52), and with the
  fix the prediction matched the edge taken on every request of eight
  runs at 0.75, 0.8, 0.85 and 0.8888 ns. A bench that predicts K one edge
  late, and an RTL whose INSTANT read is one edge early or late, fail
  ``directed`` at 0.8 and 0.8888 ns;
* gives the engine's unit bench (copied into the speed grade's folder) the
  adder's three stages and the reciprocal's five, and the reset check every
  cell model in ``sim/cells``.

The bench runs at 800 ps, since the design file gives ``clk`` that
period. The RTL bench, coverage and mutants run at both levels in CI
(``make check-function-speed``), and the engine's unit bench on the
patched units in ``make check-units``. ``make netlist-bench-speed`` runs the
``workload`` (latency on all eight phases), ``capture`` and ``directed``
runs with the routed partition's netlist in all eight places.

The top's mutant check keeps the reset bypass's wrapper as written
(``[[mutants.keep]]``): read through Yosys, the wrapper let the ``clk``
domain's outputs run one clock into an ``rst_n`` asserted on a falling
``clk`` edge (``trials`` run, trial 0), which the RTL and the routed
netlist do not do. The cause was not traced, and the wrapper's two kit
cells get no mutants.

Gaps of release 3.0's checks:

* The ``directed`` run fails at 0.85 ns on releases 2.1 and 3.0 alike,
  because a slot start there moves only 0.1 ns a slot against ``hclk`` and
  the run's aim at a seed slot passes its edge. 0.85 ns is no target.
* Seeds do not move ``hclk``'s phase against ``clk``, so at 800 ps the
  H + 3 case is met only by the INSTANT reads that the run does not aim.
* ``+period_ns=0.8888`` simulates 888 ps, because the half period rounds
  to 1 ps.
* The engine's added stages were checked bit-exact against release 2.1 by
  the engine's unit bench and the top-level runs, not by an equivalence
  proof between the two engines.

Release 3.1: power recovery
---------------------------

Release 3.1's bench is release 3.0's with ``eco/low_power_bench.patch``
applied to its copy (``make lp-source``), on release 3.0's bench locked
as it stands. The patch only expects INFO's version field to read 0x31.
It adds no run, because no survivor of the top's mutant check could be
caught by one (below). The RTL bench, coverage and mutants run at both
levels in CI (``make check-function-lp``), release 3.0's bench alone
beside them (``make check-bench-speed``), and ``make netlist-bench-lp``
runs the ``workload`` (latency 12 on all eight phases), ``capture`` and
``directed`` runs with the routed partition's netlist in all eight places.

The partition's mutant check in release 3.1's sign-off (the ``--record``
run of ``corrector_lp`` on commit 8d64e19) caught 30 of 30 and 20 of 20 in
control logic, and the new gates' enables were in the draw: inverting
``write_now`` in the capture SRAM's enable (mutant 9) failed the
``capture`` run. The command set aside mutant 10, the history SRAM gate's test
enable held at 0, by its rule for pins that only scan mode uses, and
proved control mutant 95, the reset term of the capture register gate's
enable held, equal.

Equivalence with release 3.0. ``make equiv-release-lp`` proves release
3.1's RTL against release 3.0's with the equivalence checker, which takes
one side as the synthesized netlist of its RTL, so each revised netlist is
also proved against its own RTL. The partition differs at exactly the
clock pins of its two SRAMs, and a copy of release 3.1 with those two pins
back on ``clk`` proves equal. The register hub differs at exactly bit 8 of
its read data (INFO's revision bit 0), and the top with release 3.0's
``revision_ties`` proves equal, with the partitions as black boxes. Every
other unit of both levels also proved equal on its own. The whole top
without that swap gave no answer within 669 s, so the claim that INFO is
its only difference rests on the register hub's run and the swapped top.
``make equiv-release-lp-bad`` changes one operator in the partition's
rounding and one in the north port's instant counter, on the copies
without the intended differences, and both checks fail. On commit
8d64e19 the six checks of ``make equiv-release-lp`` ran in 47 s and the
two of ``make equiv-release-lp-bad`` in 28 s. What the gated
SRAM clock does to the macro is outside the proof, which compares macros
at their pins. It rests on the benches, on the macro model, whose output
becomes unknown on a clock with ``ce_in`` low and now holds instead, and
on the plan's reading that no read data is used on such a clock.

Survivors of the top's mutant check. Release 3.0's top caught 27 of 30
mutants over all modules and 19 of 20 in control logic (default draw).
None of its four survivors can change a port of ``greenfinch_dpc``:

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - why no port changes
     - shown by
   * - 9 (all)
     - ``rls_term.sv``, ``product[8]`` stuck at 1 into ``product + 4096``
     - Only bits 13 and up of the sum are kept. A carry into bit 13 from
       forcing bit 8 needs the low 13 bits in 0xF00 to 0xFFF, where bit 8
       is already 1.
     - ``tests/mutant_proofs/term_round.py`` (no product differs)
   * - 11 (all)
     - ``corrector_history.sv``, in ``u_corr1``: the next value of
       ``hist_code_ok`` inverted, its hold included, so it toggles
     - The row station and the slot control read ``hist_code_ok`` only
       with ``hist_valid``, one clock after the load, when the second
       inversion has put it right. A wrong value needs history reads on
       two clocks in a row, and the slot control sends one read a slot.
     - ``tests/mutant_proofs/history_ok.sby``, with reads at least 8
       clocks apart
   * - 14 (all)
     - ``slot_control.sv``, ``event_cycles[7]`` stuck at 1
     - The hub loads ``event_cycles`` only with ``update_event``, when it
       holds the update's length, 205 or 206, and bit 7 is set in both.
     - read from the RTL, not proved
   * - 95 (control)
     - ``rls_sequencer.sv``, ``mode == SEED_WAIT`` stuck at 1 in
       ``start_seed_write``
     - ``seed_count`` equals K - 1 outside SEED_WAIT only for one clock
       after an acknowledge, and the hub never raises ``seed_ack`` on two
       clocks in a row.
     - ``tests/mutant_proofs/seed_ack.sby`` and ``seed_write.sby``

Each proof has a task without its environment rule, which must fail, and
``make mutant-proofs`` runs them all. Release 3.1's top draws the same
mutants, because the draw follows each expression's text and release 3.1
changes none of the drawn lines. Release 3.1's sign-off (the ``--record``
run of ``greenfinch_dpc_lp`` on commit 8d64e19, and again on 775ee4b) caught 27 of 30 and 19 of
20 in control logic, 90% and 95% as before, with the same four survivors
(9, 11, 14 and 95); the command set control mutant 90 aside by its rule on
RAM pins and drew another. The scores are unchanged because no survivor
could be caught by a run. ``make mutant-proofs`` passed 10 of 10 on each
release's sources (5.3 and 3.0 minutes).

The top's configuration keeps the reset bypass's wrapper as written
(``[[mutants.keep]]``), now with its cause traced. With the wrapper in the
draw, a mutant lands on ``rst_n`` in front of the ``clk`` synchronizer's
asynchronous flops. The ``trials`` run lowers ``rst_n`` on a falling
``clk`` edge after a zero delay in trials 0, 8 and 16, and the simulator
(Verilator 5.046) does not re-evaluate the mutant's gate on ``rst_n``
after that zero delay, so the synchronizer clears only on the next rising
edge and the outputs run one clock into the reset. The same flop with
``rst_n`` itself on its reset pin, or an offset of 0.05 ns, resets at once,
and Icarus resets at once in a small bench of the same form. The kit
cells, the RTL and the netlist that Yosys writes are correct. Removing
the zero delay would mend it, but that line is in the locked bench. The
keep only moves the draw off that net, so another seed can bring the
failure back: ``--seed 2`` drew no mutants because the ``trials`` run
failed at cycle 6001 in the same way.

Gaps of release 3.1's checks:

* Scan test does not observe the SRAM gates' enable and test-enable pins,
  their latches or their outputs, because only the macro is behind each
  gate (design review, P3). The same held for the macros' ``ce_in`` logic
  in release 3.0.
* A gate held open changes no port, so the benches cannot see it. The
  partition's power goal does (design review, P4).
* Mutant 14's reason is read from the RTL and not proved.

Releases 3.2 and 2.2: spine mends
---------------------------------

Release 3.2's bench is release 3.1's, and release 2.2's is release 2.1's,
each with three more patches applied to its copy (``make mend-source-3.2``
and ``make mend-source-2.2``): the bench patch, ``eco/spine_mend_hreset_bench.patch``
and the spine's unit tests. The mends are in the design review (S1 to
S4).

The bench patch adds two runs, which share the bench's entry with
``error_edge`` as ``+test=error_edge,realign,reload``, since the design
file holds at most twelve runs. ``tb/run.sh`` still runs each alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``realign``
     - STROBE_PHASE and TAG_OFFSET written in one ALIGN write and CTRL set
       at once, with a receiver round trip of 3,108 clocks, once at
       power-on and once after ``rst_n`` alone with traffic running. The
       bench works out TAG_OFFSET from the edge K of that access.
   * - ``reload``
     - After a training stretch, CTRL cleared, new sets into COEF_NEXT of
       every phase, one BANK write a phase and CTRL set at once, with every
       phase's error returned at every instant after 3,476 clocks.

In both, the outputs are checked against the predicted coefficient sets,
COUNT is read after every slot but the seeds, and COEF_LIVE of every phase
is compared with the last predicted set. The model (``model/system.py``)
takes the mended rule, with ALIGN and BANK writes as events on edge K + 3.
Every update must pair its error with the window and the set of the word
that the error measured: the case generator stops on any predicted update
that does not, and the bench confirms at each update slot that it
measured that word with that set. On releases 3.1 and 2.1 both runs fail:
in ``realign`` phase 5's slot on edge 3461 (release 3.1) updates where the
model idles, and in ``reload`` phase 6's slot on edge 16005 updates from an
error of a word corrected with the old set. Release 2.1 fails at the same
updates.

``hreset_hold`` now expects the write held from edge 2 and cut in its
second data cycle to be done exactly once: ``hresetn`` falls in the cycle
that ends on edge 4, on which the request rises, and the slave takes the
fall only on that edge. Every earlier fall must still drop the write. On
release 3.1's RTL the patched run fails in that case, because the write is
dropped there.

``hreset_hold`` also cuts ERROR responses (design review, S4). Four
transfers end with ERROR: a word read of 0x0002 and a halfword read of
STATUS, which the slave refuses itself, and a read of 0x1000 and a write of
INFO, which the ``clk`` side answers with ERROR. Each is first run without
a reset to find the data cycle in which its ERROR starts, which must last
two cycles. Then ``hresetn`` falls in every cycle of its data phase from
the first to the one after the ERROR, and stays low for one edge or for
two: 47 cases at 800 ps (release 3.2) and 48 at 888.8 ps (release 2.2),
as the measured cycles fall. Edge 1 of each release must give
the master's IDLE the zero-wait OKAY, and the BANK read that meets edge 1
must end OKAY with the active bank. On the RTL of releases 3.2 and 2.2 at
commit 001fcf7 the run fails in 7 cases (release 3.2) and 6 (release 2.2),
all with one-edge resets: a fall in the first ERROR cycle of the refused
transfers, and a fall one or two cycles before or in the first ERROR
cycle of the ``clk`` side's. It passes on the present RTL of both.

The spine's unit bench (``tests/unit/spine``, run on both copies by
``make check-units-mend``) builds the ``hclk`` synchronizer as the top
does. A monitor fails if the slave's reset, the request's next value, the
held word's load enable, ``early_held``'s next value or the answer
synchronizer's next value changes between ``hclk`` edges. A scenario
lowers ``hresetn`` at seven points inside the cycle, each in a cycle where
a held write's request is about to rise and at one step of the handshake,
and compares the address-phase load, ``early`` and the state's next value
1 ps before and after each fall. On the unmended synchronizer all eight
seeds fail on both releases. The loopback alignment's unit bench checks
the ``refresh`` input against the rule: after an ALIGN pulse every phase
refuses errors measured before it, after a BANK pulse of phase 3 only that
phase does, and errors 8 to 15 instants after the event are used. With
``refresh`` held at zero it fails.

Survivors of the tops' mutant checks. Release 3.2's top (the ``--record``
run of ``greenfinch_dpc_r32`` on commit eff2ee7's layout) caught 27 of 30
and 19 of 20 in control logic, with release 3.1's four survivors (9, 11,
14 and 95, above), and ``make mutant-proofs`` passed 10 of 10 on release
3.2's sources. Release 2.2's top (the ``--record`` run on commit 106458b)
caught 27 of 30 and 19 of 20 and left 12, 15, 28 and control 94. 12, 15
and 94 make the same changes as release 3.x's 11, 14 and 95 on release
2.x's lines (its update is 170 or 171 clocks long, and bit 7 is set in
both), but the proofs were not run on release 2.2's sources. 28 holds the
reciprocal's zero test (``a[22:15] == 8'd0``) at 0, which changes the
result only for an operand with a zero exponent. The top's runs show no
difference with it, and that the engine cannot meet such an operand is
not proved. The engine's
unit bench (``tests/unit/engine/run.sh``) fails on a copy of the engine
with that change, at its first zero corner (``recip mismatch at 0:
a=000000 b=000000 got 7f0000 want 000000``).

Gaps of these checks:

* The unit bench is zero-delay. It shows that no path from ``hresetn``
  reaches those next values between edges, not how the registered copy
  settles from metastability.
* The unit bench names the slave's internal signals and copies its state
  logic, so a change of the slave needs a matching change there.
* The models of ``trials``, ``engine``, ``error_edge`` and ``directed``
  do not take ALIGN and BANK writes as events. Those runs pass on the
  mended RTL by their margins, not by prediction.
* An error of phase P also depends on phase P - 1's output through the
  DAC, and a BANK write is an event of its own phase only. ``reload`` has
  no neighbour term in its DAC model, so that case is not run.
* Not run: BANK writes of zero, refused BANK writes, an ALIGN write while
  adapting, and the new runs in the four-state simulator.
* The hub's conditions for the event pulse are checked only through the
  top-level runs, not at the unit's ports.

Known gaps
----------

These were found while writing and running the bench, and stay open:

* A slot's age test takes the instant counter as it stood after edge
  S - 4 (interface document, section Loopback port), and the model takes
  it after edge S. The runs keep the ages of the errors they use at least
  two instants clear of 255, so the two agree there, and no run checks
  that edge.
* A slot's history read clears the flag of the error it reads, and of the
  same error sent again up to edge S - 1, which the model holds. That edge
  cannot be seen at the ports, because such a copy has the window and the
  instant of the error read, so it either fails the swap test or idles on
  the same window.
* The first word of a swap from BANK is taken as K + 2, because the
  interface document puts the BANK write's effect on K + 6 and the
  engine's bank select change on S + 173, four edges after its first word.
* Not checked at an exact edge: the rise of SEED_PENDING on K + 5, a read
  of COEF_NEXT or COEF_LIVE meeting an engine write (K + 5), the ready
  level delayed by a request still up from before ``rst_n``, and a
  refused BANK write on exactly S + 168 (the bench meets S + 167).
* The model drops the words before edge 3 after ``rst_n`` as the bench
  does, but no predicted outcome depends on those words.
* An overflow of the factor without excitation needs thousands of updates
  and is not reached; ``quiet`` checks only a few updates.
* ``long_trip`` shows settling with a tone and a gain-only DAC model.
* The DAC model couples only the code before, and every round trip is at
  least 256 clocks, so no used error straddles a neighbour's swap.
* Capture is read back for 30 of 512 pairs on each phase. The engine
  window is compared bit for bit for one phase, and only sampled elsewhere.
* ``scan_mode`` is tested only for the reset bypass. Scan shift is left to
  the shift simulation.
* ``hreset_hold`` cuts a held transfer only before its request rises on
  edge 4. A held transfer whose request is already up when ``hresetn``
  comes is covered only by the crossing case, which starts from an
  ordinary transfer.
* ``hresetn`` pulses of 3 to 15 edges are not run. After two low edges the
  slave's hold flops and state are cleared, as after 16.

Some faults cannot be seen at the ports, and the mutant check keeps them
as survivors:

* The reciprocal of zero. The reciprocal unit only ever takes the running
  sum alpha, which starts at lambda and never falls, because every added
  d_j f_j^2 is non-negative and an overflow saturates to the largest value.
  Only the engine's unit bench reaches this case.
* A seed answer outside the engine's wait for it. Only one seed read is
  outstanding at a time, and the register hub and the engine are reset on
  the same clock, so every answer arrives while the engine waits for it.
* Bit 7 of the update's clock count forced high. At ``NUM_TERMS`` = 14
  every update takes between 128 and 255 clocks (the swap falls on clock
  161 of the schedule), so that bit is always set.
* A history valid flag that inverts on every clock while it is held. The
  reply is always taken one clock after the flag is loaded, so the two
  inversions cancel.
