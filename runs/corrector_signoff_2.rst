Partition, second whole sign-off
================================

With the scan names fixed, the whole run on the routed partition passed 25
checks and failed three, none of them in the layout::

    SIGNOFF FAIL corrector (not signed off): 25 passed; failed: gatesim,
    structure, record

``gatesim`` failed all 20 runs from the all-ones start state, on the
register file model in the engine of the bench's top level, not in the
partition::

    fail synth/test=workload: fails from ones: %Error: fakeregfile_128x64.v:29:
    Assertion failed in greenfinch_tb.dut.u_engine.g_row[3].u_rf.u_macro:
    fakeregfile_128x64: read of word 127 while it is written

That is a read and a write of one word in the same clock, which the
engine's state sweep after reset (or the model) has to settle, and it is
left to the RTL and bench owners. ``structure`` fails on the 17 unread
inputs noted in ``corrector_signoff_1.rst``. ``record`` failed because
``runs/signoff.csv`` had no row yet. A third run, on the same layout with
``--record``, wrote the partition's 16 figures there and gave the same
verdict on ``gatesim`` and ``structure``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, SS, func (ps)
     - +40.5
     - 0
   * - hold slack, FF, func and shift (ps)
     - +9.5
     - 0
   * - clock latency, SS (ps)
     - 154
     - 260
   * - clock skew (ps)
     - 15.9
     - 35
   * - power, workload at TT (mW)
     - 26.5
     -
   * - static IR drop (%)
     - 0.49
     - 0.7
   * - DRC markers beyond a stock block
     - 0
     - 0
   * - router violations
     - 0
     - 0

Once the register file model stopped reporting a read that meets a write
and the partition's configuration listed its unread inputs with a reason,
a fourth whole run on the same layout gave::

    SIGNOFF PASS corrector: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

The runs took 9, 12 and 19 minutes, with a peak of 4.2 GB. Their DRC saw 36 of
the die's 99 windows, as the command does for a die of this size.
