First synthesis: cell counts and the kernel size
================================================

Both levels were synthesized at the SS corner (flops RVT, logic LVT with
SLVT where a path needs it, every register kept as written). The partition
was run at three kernel sizes from a copy of the package, the spine with
the partition and the engine's macros as black boxes::

    corrector  NUM_TERMS 14:  cells 19254  registers 2916  area 4211.956
               worst slack -172.6679 (ideal clocks, before any repair)

.. list-table::
   :header-rows: 1

   * - level
     - ``NUM_TERMS``
     - cells
     - registers
     - area without SRAMs (um2)
   * - corrector
     - 8
     - 10,582
     - 1,760
     - 1,533
   * - corrector
     - 12
     - 16,421
     - 2,520
     - 2,375
   * - corrector
     - 14
     - 19,254
     - 2,916
     - 2,808
   * - greenfinch_dpc (spine)
     - 14
     - 32,224
     - 7,413
     - 4,731

``NUM_TERMS`` is 14, the top of the accepted range, which comes
nearest the planned 26,000 cells per partition and still leaves it 26%
short. The cells are larger than the plan's estimate (0.146 um2 against
0.12 um2 on average), so the same function takes fewer of them. The spine
is 79% over its estimate of 18,000 because the adaptation engine alone
takes about 22,500 cells. Neither level was padded or cut to reach a
count. The specification's section Sizes derives the floorplan from these
areas.
