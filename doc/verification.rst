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
a watchdog ends a hung run.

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
       adaptation. Every sample is checked against the predicted
       coefficient sets, so every history read is checked through the
       updates. Prints ``FIGURE samples_per_cycle``, ``latency_cycles``,
       ``latency_spread_cycles`` and ``update_busy_cycles``.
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
       followed by an access; 60 ``hresetn`` pulses with a read in flight,
       each followed by a write that is checked for being done once.
   * - ``+test=align +part=0``, ``+part=1``
     - ``rst_n`` released at each of the 16 clocks of the receiver's instant.
       After each: ``out_code`` equals ``in_code`` (trained banks cleared),
       CTRL refused before ALIGN, the alignment procedure, one update from
       the initial factor.
   * - ``+test=stale``
     - A window that reaches into an invalid word idles phases 0 to 2 and
       updates phase 3; errors aged 256 on arrival, and kept errors aged 243
       (used) and 261 (idled).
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
       reset.

Unit benches
------------

Each unit has a short bench of its own under ``tests/unit/``: the corrector
against its own reference arithmetic (random windows, swaps at random
times, history stores and reads meeting on the port, capture, register
errors), the engine against the bit-accurate model at ``NUM_TERMS`` = 8, 12
and 14 (which also gives the update's clock count at 14), and the spine's
crossing, alignment and pipeline with random clock ratios and resets at
every handshake step.

Known gaps
----------

These were found while writing and running the bench, and stay open:

* The first slot's clock after INIT_DONE and the clock on which a CTRL
  write takes effect are not fixed by the specification, so the model
  enumerates a range of both and keeps every matching prediction. A slot
  grid shifted within that range would go unnoticed.
* An overflow of the factor without excitation needs thousands of updates
  and is not reached; ``quiet`` checks only a few updates.
* ``long_trip`` shows settling with a tone and a gain-only DAC model.
* The DAC model couples only the code before, and every round trip is at
  least 256 clocks, so no used error straddles a neighbour's swap.
* Capture is read back for 30 of 512 pairs on each phase. The engine
  window is compared bit for bit for one phase, and only sampled elsewhere.
* ``scan_mode`` is tested only for the reset bypass. Scan shift is left to
  the shift simulation.
* Not tested at all: the STATUS phase field, exact INSTANT values, a CTRL
  write on a slot's first clock, and a BANK write meeting an engine swap.
* UPDATE_CYCLES is checked only for lying between 1 and 256, because the
  adaptation document gives the clocks before ``cmd_update`` only as
  about ten.
* In functional mode, an AHB transfer in the first two ``hclk`` cycles
  after ``hresetn`` rises is lost (see the interface document); the bench
  starts its first transfer on the third edge.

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
