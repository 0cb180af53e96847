First clean-checkout sign-off
=============================

``make signoff SIGNOFF_FLAGS=--release`` was run once on a fresh clone of
commit 7a8afe7 with an empty build folder, as the release run will be. It
synthesized and laid out both levels from committed files, ran the
sign-off command with ``--release`` at each level and then the project's
own checks. It took 44 minutes.

Every check passed at both levels except the top's record::

    SIGNOFF PASS corrector: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 444, recorded as 442 (within 0.02)
    SIGNOFF FAIL greenfinch_dpc (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, faults

The two new endpoints are the AHB slave's flops that keep a transfer met
during the reset release (design review, T1). They sit under the reset
port's maximum delay, which the record had not seen, because only the
size, placement and routing figures were renewed after the change. The
exceptions check was run alone with ``--record`` on the same layout, and
the renewed file was committed (0c87a1b) before the next clean run.

The project's own checks all passed::

    mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)
    func     slow         25.6        0.0       29.3        0.0
    func     fast        258.8        0.0        9.8        0.0
    shift    slow       6243.6        0.0       43.7        0.0
    shift    fast       6552.6        0.0       11.8        0.0
    flat timing: PASS
      insertion to every flop and macro          374.9 ps  (at most 595)  ok
      skew over every flop and macro              39.9 ps  (at most 100)  ok
    flat clock: PASS
    partition utilization: 53.97% (target 54 +/- 0.3%) ok
    SLVT share: 6.54% (target at most 28%) ok
    widest channel: 10.21 um (target at most 12 um) ok
    aspect ratio: 1.30 (target 1.25 to 1.35) ok
    greenfinch_dpc: 37 of 37 chains pass
    reset check: 585 clk and 208 hclk checks, 0 unknown

The gate-level workload run on the routed netlists (the sign-off
command's gatesim check at the top, seed 1) printed::

    latency phase 0: 12 clocks
    latency phase 1: 12 clocks
    latency phase 2: 12 clocks
    latency phase 3: 12 clocks
    latency phase 4: 12 clocks
    latency phase 5: 12 clocks
    latency phase 6: 12 clocks
    latency phase 7: 12 clocks
    latency worst: 12 clocks, spread 0 clocks

and the partition's own gate-level run (its routed netlist in every
partition's place) printed the same nine lines.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold slack, worst mode and corner (ps)
     - +35.9 / +9.5
     - +35.6 / +10.1
   * - static IR drop, worst rail (%)
     - 0.43
     - 2.01
   * - power, workload at TT (mW)
     - 26.4
     - 251.5 (all levels)
   * - die area (um2)
     - 8,982
     - 114,345
   * - router violations, DRC beyond a stock block
     - 0, 0
     - 0, 0
   * - mutants caught, all and control (%)
     - 100, 100
     - 90, 95
   * - clock skew at the level's flops (ps)
     - 13.4
     - 15.9

The top's IR drop rose from 1.82% in the first pass to 2.01%, still under
its 2.3% share; the partition's share (0.7%) holds 0.43%.
