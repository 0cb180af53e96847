Both levels from one rebuild: whole sign-off runs
=================================================

After the scan stitch connected the supplies of its port buffers (which
the new placed-database gate had found missing at placement), both levels
were rebuilt from synthesis to GDS in 5 minutes, and the sign-off command
was run whole at each level with ``--record``. The rebuilt layouts gave the
same figures as the layouts before, to the last digit at the partition.

The partition passed::

    SIGNOFF PASS corrector: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    real 18m46s

The top passed every check but one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail corrector: no run of its own has judged this GDS
    SIGNOFF FAIL greenfinch_dpc (not signed off): 28 passed; failed: levels
    real 46m32s

The top's run was started five seconds after the partition's, which empties
its report folder first, so the top found no finished partition report.
Run alone afterwards on the same GDS, ``levels`` passes::

    PASS  levels       1 of 1 items passed, 7 s

A second whole run of the top, started after the partition's had ended,
passed every check::

    SIGNOFF PASS greenfinch_dpc: 29 passed; not applicable: frozen,
    antenna, rebuilt, faults, record

Its power figure (252.5 mW) counts each partition with its own run's power,
which the first run, without a finished partition report, left out.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, worst mode and corner (ps)
     - +40.5
     - +34.8
   * - hold slack, worst mode and corner (ps)
     - +9.5
     - +7.8
   * - static IR drop, worst rail (%)
     - 0.49
     - 1.82 (second run; 1.28 in the first)
   * - power, workload at TT (mW)
     - 26.5
     - 40.4 (spine; each partition by its own run)
   * - router violations, DRC beyond a stock block
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 27 of 30, 19 of 20

The project's own checks on the same layouts (``make flat-timing
flat-clock check-targets scan-shift reset-check``) all passed: flat setup
+24.4 ps and hold +7.5 ps, insertion 368.5 ps, skew 34.5 ps, partition
utilization 51.7%, SLVT 7.2%, widest channel 10.2 um, aspect 1.30, 37 of
37 scan chains, and no unknown control output after reset.

Correction. This record first gave the top's IR drop as 1.28%, the figure
of the first top run, which had no finished partition report and so left
the partitions' power out of the top's grid. The passing second run, with
each partition at its own run's 26.5 mW, reads 1.82% on VDD (1.79% on VSS)
in its report.json, still inside the top's 2.3% share. The table now gives
both.
