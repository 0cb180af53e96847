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
a watchdog ends a hung run. The twelve runs take about 10 seconds together
in Verilator.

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
   * - ``+test=align +part=0``, ``+part=1``
     - ``rst_n`` released at each of the 16 clocks of the receiver's instant.
       After each: ``out_code`` equals ``in_code`` (trained banks cleared),
       CTRL refused before ALIGN, the alignment procedure, one update from
       the initial factor.
   * - ``+test=stale``
     - A window that reaches into an invalid word idles phases 0 to 2 and
       updates phase 3; errors aged 256 on arrival, and kept errors aged 250
       (used) and 270 (idled) at their slot.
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

Unit benches
------------

Each unit has a short bench of its own under ``tests/unit/``: the corrector
against its own reference arithmetic (random windows, swaps at random
times, history stores and reads meeting on the port, capture, register
errors), the engine against the bit-accurate model at ``NUM_TERMS`` = 8, 12
and 14 (which also gives the update's clock count at 14), and the spine's
crossing, alignment and pipeline with random clock ratios and resets at
every handshake step.

Checks seen to fail
-------------------

Every check above was run once on a bad input and failed. The ``hresetn``
checks failed on the slave of commit c5418ea, which loses a transfer on
``hclk`` edge 1 or 2 and answers it OKAY. With that file in the design
list (``tb/run.sh --design``) ``handshake`` and ``workload`` fail, and the
other ten runs pass:

::

  workload     FAIL  read of 00000000 on edge 1 after hresetn: hreadyout high in the first cycle of its data phase
  handshake    FAIL  write of 00008004 on edge 1 after hresetn: hreadyout high in the first cycle of its data phase
  BENCH FAIL cycle 6571: write of 00000301 to 00008004 on edge 1 after hresetn (bus idle) answered AHB_OKAY, reads back 00000000
  BENCH FAIL cycle 6583: read of 00008008 on edge 1 after hresetn (bus idle) answered AHB_OKAY with 00000000, the register holds ffffa5a5
  BENCH FAIL cycle 6599: write of 00008004 on edge 2 after hresetn: hreadyout high in the first cycle of its data phase

The other checks were shown to fail on a copy of the bench, under
``build/``, in which the documents' edges can be moved by one, and on two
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
     - output of the updated phase, and in ``align`` runs the update word
   * - BANK effect on K + 5 or K + 7
     - output of the phase after the BANK swap
   * - UPDATE_CYCLES 171
     - UPDATE_CYCLES in ``directed`` and ``workload``
   * - history collision at STROBE_PHASE 3
     - BANK write, and the update word of an ``align`` trial
   * - answer rule H + 5 instead of H + 4
     - INSTANT read right after another read
   * - model: first slot on 134, or first new word S + 170
     - ``workload``: an update's first corrected word
   * - RTL: slave that does not refuse before ready
     - write on ``hclk`` edge 2 after ``clk`` edge 11 answered OKAY

Known gaps
----------

These were found while writing and running the bench, and stay open:

* The documents do not give the edge from which a slot sees an error
  registered at the south port. The model takes errors registered on
  S - 2 or earlier and refuses a run in which an error of the slot's phase
  is registered on S - 8 to S - 1, so every run keeps clear of that edge
  and none checks it.
* The first word taken after ``rst_n`` in test mode is taken as edge 1,
  two earlier than in functional mode, because the synchronizers are
  bypassed. The interface document gives the two-clock shift only for the
  clock phase counter.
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
