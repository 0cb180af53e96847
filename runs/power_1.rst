Power budget: release 3.0 at 800 ps
===================================

Before any change for release 3.1, release 3.0's power was taken apart. The
figures are the sign-off's own power check on release 3.0's routed
levels, rebuilt from the release commit 995a00c in the working build: the
partition's from its sign-off run (28.992 mW, the release run's figure),
the top's from ``signoff run signoff/greenfinch_dpc_speed.toml --only
power`` on the same build (279.78 mW, also the release run's figure).
``make power-budget`` (``scripts/power_budget.py``) then sums each
level's ``power/instances.tsv`` by unit and by cell class, reads each
pin's activity from the workload run that the check annotated, and adds
what the check adds outside that table: the specification's 3 mW to each
SRAM and 128x64 SRAM (the kit's register file), and each partition's own
figure at the top. The tables below are excerpts of its output. Both
levels' sums equal the report's total to 0.001 mW.

The script fails on bad input. On a copy of the partition's table cut at
200,000 bytes it stopped with ``truncated.tsv:3830: last line is cut
off (no newline)`` and exit 1, and it also failed on a table cut at
10,000 rows, a non-numeric value, a row with five fields, a renamed
header column, an activity line it could not parse, an activity file cut
short and a missing report figure.

Where the power goes
--------------------

.. list-table:: Power groups (mW, TT, workload)
   :header-rows: 1

   * - group
     - partition
     - top (eight partitions inside)
   * - total
     - 28.992
     - 279.783
   * - internal
     - 15.878
     - 27.204
   * - switching
     - 6.831
     - 8.003
   * - leakage
     - 0.283
     - 0.636
   * - clock
     - 1.733
     - 4.349
   * - sequential
     - 5.515
     - 10.103
   * - combinational
     - 8.748
     - 6.683
   * - macro (SRAMs, and the partitions at the top)
     - 12.997
     - 258.648

.. list-table:: Partition by unit (combinational cells assigned by connectivity)
   :header-rows: 1

   * - unit
     - cells
     - mW
     - flops
     - flop idle share
   * - products
     - 10,057
     - 6.762
     - 1,206
     - 72.5%
   * - terms
     - 6,000
     - 5.438
     - 754
     - 56.9%
   * - history (with its SRAM)
     - 462
     - 7.020
     - 69
     - 100.0%
   * - capture (with its SRAM)
     - 400
     - 6.584
     - 39
     - 100.0%
   * - clock tree
     - 104
     - 1.732
     -
     -
   * - sum tree
     - 1,172
     - 0.633
     - 149
     - 73.0%
   * - input registers
     - 568
     - 0.417
     - 129
     - 77.9%
   * - round and saturate
     - 285
     - 0.337
     - 85
     - 50.9%
   * - register slice
     - 505
     - 0.057
     - 36
     - 100.0%
   * - coefficient banks
     - 1,543
     - 0.012
     - 449
     - 99.2%

The idle share is the part of a flop's clocked cycles on which its output
does not change. Of the partition's 21,337 cells other than fill and
decap, 2,935 carry a unit's name, 345 are clock buffers and spares, 17,934
(8.72 mW) were assigned by the first named cell that their output
reaches, 123 (0.03 mW) by their driver, and none stayed unassigned.

.. list-table:: Spine by unit
   :header-rows: 1

   * - unit
     - mW
     - flops
     - flop idle share
   * - 128x64 SRAMs (four, with the specification's 3 mW each)
     - 26.834
     - -
     - -
   * - engine
     - 6.770
     - 4,314
     - 91.1%
   * - clock tree
     - 4.347
     - -
     - -
   * - row stations
     - 3.512
     - 1,325
     - 78.8%
   * - port registers (north and south)
     - 1.788
     - 332
     - 54.8%
   * - window bus repeaters
     - 1.618
     - -
     - -
   * - register hub
     - 1.093
     - 719
     - 99.6%
   * - loopback alignment
     - 0.957
     - 541
     - 95.4%
   * - slot control
     - 0.726
     - 494
     - 99.2%
   * - AHB slave and crossing
     - 0.193
     - 200
     - 99.8%
   * - spine total
     - 47.844
     - 7,929
     - 88.6%

.. list-table:: By cell class
   :header-rows: 1

   * - class
     - partition cells
     - partition mW
     - spine cells
     - spine mW
   * - clock buffers and inverters
     - 104
     - 1.732
     - 443
     - 4.347
   * - clock gates
     - 2
     - 0.001
     - 1
     - 0.002
   * - flops
     - 2,916
     - 5.515
     - 7,929
     - 10.103
   * - logic LVT
     - 16,378
     - 7.208
     - 27,787
     - 4.742
   * - logic SLVT
     - 1,678
     - 1.540
     - 8,128
     - 1.940
   * - logic RVT
     - 0
     - 0
     - 0
     - 0
   * - SRAMs
     - 2
     - 12.997
     - 4
     - 26.7
   * - spares and ties
     - 257
     - 0
     - 845
     - 0

Clock gates and SRAMs
---------------------

.. list-table::
   :header-rows: 1

   * - gate
     - flops and macros behind it
     - enable duty
     - idle share of its flops
   * - ``u_capture.u_capture_gate`` (partition)
     - 39 flops
     - 0.28%
     - 100.0%
   * - ``u_coef_banks.u_bank_gate`` (partition)
     - 448 flops
     - 0.64%
     - 99.0%
   * - ``u_engine.u_gate`` (spine)
     - 4,314 flops and the four 128x64 SRAMs
     - 52.7%
     - 91.1%

Release 3.0 has these three gates (the partition's two appear eight
times). Their registers are already idle whenever they are clocked
except for a few percent, so finer gating behind them has little left
to take.

.. list-table:: SRAM macros (model estimates)
   :header-rows: 1

   * - macro
     - mW
     - clock pin mW
     - enable duty
   * - capture SRAM (each partition)
     - 6.491 (3.000 added)
     - 3.362
     - ``ce_in`` 0.00%
   * - history SRAM (each partition)
     - 6.506 (3.000 added)
     - 3.362
     - ``ce_in`` 6.26%
   * - each 128x64 SRAM of the engine
     - 6.677 (3.000 added)
     - 3.543 (both clocks at 52.7%)
     - ``wen_in`` 4.85%, ``ren_in`` 6.10%

The kit model charges 1.345 pJ on each edge of a macro clock pin whether
or not the macro is enabled, so a partition SRAM costs 3.36 mW at 1.25
GHz even when it is never accessed. The fixed part is the
specification's 3 mW on each of the twenty SRAMs, 60 mW of the block's
279.8 mW.

The clock tree costs 1.73 mW in a partition (104 buffers, insertion
152 ps) and 4.35 mW in the spine (443 buffers, flat insertion 367 ps).

Fixes and what they would give
------------------------------

The block's 252.5 mW limit binds: with the spine unchanged at 47.8 mW,
each partition must come down by 3.41 mW, not the 2.49 mW of its own
limit.

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - expected saving
     - cost
   * - partition SRAM clocks
     - a clock gate on each SRAM, enabled by its ``ce_in``
     - 6.5 mW a partition, 52 mW for the block (model)
     - two gates a partition, the SRAM clock buffers go; macro paths
       keep over 190 ps
   * - engine 128x64 SRAM clocks
     - gates of their own on each one's read and write clocks
     - about 12.7 mW (model)
     - eight gates in the spine, and a spine RTL change
   * - sample path flops (terms, products)
     - none: no enable, they carry every sample
     - -
     - -
   * - coefficient banks, capture, history control
     - already gated or idle
     - under 0.1 mW a partition
     - -
   * - downsizing and Vt recovery
     - SLVT back to LVT on paths with slack
     - under 1 mW a partition (SLVT logic is 1.54 mW, leakage 0.28 mW)
     - setup slack (+31.1 ps at the partition)
   * - clock tree
     - a shallower or lighter tree
     - a fraction of 1.73 mW a partition
     - skew and port budgets
   * - repair buffers on the spine's long buses
     - fewer repeaters on the window bus
     - under 1.6 mW
     - the stations' timing at 800 ps

The partition SRAM gates alone give 6.5 mW against the 3.41 mW needed,
so release 3.1 takes only them. The engine's SRAM gates would be the next
step. The standard-cell classes together offer a few milliwatts a
partition at a cost in timing, and the gap does not need them. The saving
rests on the SRAM model's clock-pin energy (specification, Power
recovery).

Not measured here: glitch power (the check's workload runs without cell
delays) and the SRAMs' own power beyond the model and the added 3 mW.
