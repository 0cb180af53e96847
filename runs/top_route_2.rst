Top, detailed route: register file pins against their supply bars
=================================================================

Detailed route of the top stopped at 1,332 markers, nearly all on M4 and
all within 0.1 um of the four register files' pin edges (x = 140.0 and
156.6 um, y = 158 to 228 um)::

    Violations left: 680 Metal Spacing on M4, 181 Lef58SpacingEndOfLine on M4,
    180 Lef58EolKeepOut on M4, 138 Short on M4, 93 Corner Spacing on M4, ...

    violation type: Corner Spacing
        srcs: net:_08401_ net:VDD
        bbox = (156.5960, 158.6880) - (156.6130, 158.6880) on Layer M4

The kit's ``fakeregfile_128x64`` abstract puts its signal pins at the very
edge (x = 0 to 0.024 um) every 0.144 um, and its M4 supply bars start at
x = 0.048 um, so some pins touch a bar's corner. Every via onto such a pin
has an M4 enclosure that reaches the bar. The partition's
``fakeram_256x64`` has its pins 0.288 um apart and routed clean.

A 2 um placement keep-out beside the pin edges came first and changed
nothing (1,317 markers), so the cause is in the abstract itself. The
layout now uses a copy of the register file's LEF with the supply bars
pulled back to 0.24 um from either edge, made at build time by
``flow/scripts/trim_supply_bars.py``. The register files have no layout of
their own, so the bars' ends stand for nothing drawn, and sign-off gets
the same copy.

.. list-table::
   :header-rows: 1

   * - figure
     - kit LEF
     - with keep-out
     - trimmed LEF
   * - router violations
     - 1,332
     - 1,317
     - 0
   * - detailed route time (s)
     - 64
     - 61
     - 9

With the route clean, the final report stopped on M8 and M9, which the
platform gives no resistance (PSM-0021). A hook before the final report
sets them to the extraction rules' values. The GDS merge then needed the
partition's own GDS and an empty register file cell.
