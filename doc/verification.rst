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
       product saturation, 12 BANK swaps under random traffic (every sample
       matches one whole set), coefficient readback.
   * - ``+test=capture +seed=5``
     - Capture with ``in_valid`` gaps, readout on two phases, a capture
       memory read while BUSY (ERROR), re-arm, DONE.
   * - ``+test=registers +seed=2``
     - Reset values, transfer size and alignment, the address map,
       read-only refusals, CTRL refused before ALIGN, the engine window
       after the sweep, IDLE and BUSY transfers, an INCR4 burst.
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
* Capture is read back for 30 of 512 pairs on two phases, and the engine
  window for two phases.
* Not tested at all: ``scan_mode`` in the top-level bench, the STATUS phase
  field, exact INSTANT values, a CTRL write on a slot's first clock, and a
  BANK write meeting an engine swap.
* An AHB transfer in the first two ``hclk`` cycles after ``hresetn`` rises
  is lost (see the interface document); the bench starts its first
  transfer on the third edge.
