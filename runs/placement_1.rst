Placement of both levels at full size
=====================================

Both levels were placed on their designed floorplans with scan flops, clock
gates, 5% OCV and the specification's uncertainty, with ideal clocks. The
partition's first placement (commit 6891e87) reached -3.6 ps and the top's
-39.0 ps, inside the 44 ps (5% of the period) that the trial allowed.

The partition's worst path is the final carry-propagate add of a
coefficient product (``u_coef_products.g_product[10]``), a chain of about
20 full-adder cells that synthesis builds from the carry-save pair::

    u_coef_products.g_product[10].u_multiplier.sum_q[2]  ->  product[29]
    ... 20 x FAx1_ASAP7_75t_L ...      831.5 arrival   821.5 required
    -10.0   slack (VIOLATED)

The top's worst paths are in the engine's multiplier lanes, where an
operand select with a fanout of 18 and about 23 levels of multiplier logic
share one stage::

    u_engine.g_lane[0].u_mul.result[18]$_DFF_P_/D   816.57  867.84  -51.28 (VIOLATED)
    u_engine.g_lane[0].u_mul.result[16]$_DFF_P_/D   798.06  839.36  -41.31 (VIOLATED)
    u_engine.g_lane[0].u_mul.result[20]$_DFF_P_/D   806.81  821.25  -14.44 (VIOLATED)

Both causes are logic depth in a single stage, not wires or the floorplan,
and the clock tree step's repair closes them: the routed partition has
+40.5 ps and the routed top +34.8 ps of setup slack in sign-off.

.. list-table::
   :header-rows: 1

   * - placement WNS / TNS at SS (ps)
     - first placement (6891e87)
     - current flow
   * - corrector
     - -3.6 / -3.6
     - -10.0 / not reported
   * - greenfinch_dpc
     - -39.0 / -722.2
     - -51.3 / -260.8

The current flow's top placement is 7 ps past the trial's 44 ps allowance.
It changed with the denser M8 and M9 straps of ``top_grid_1``, which take
routing resources over the spine. The engine's pipeline was not deepened
for it, because the routed design meets timing with margin.

The pictures of the first placements are ``doc/images/corrector_placed.png``
and ``doc/images/greenfinch_dpc_placed.png``, drawn from the placed DEFs.
