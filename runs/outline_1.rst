Both levels at the frozen outline
=================================

The partition's core was cut from 1926 to 1844 sites (104.0 to 99.6 um
wide, die 101.7 x 88.3 um), the outline that the specification derives at
RTL freeze. Nothing else in its flow changed. It placed, routed and passed
timing on the first run, at 53.97% utilization. Global routing left one
track of overflow on one gcell edge, and the router finished with no
violation.

The top keeps its die (296.6 x 385.6 um). Its partitions sit against the
core's east and west edges, so the 4.4 um that each partition gave up went
to the spine, which grew from 82.1 to 90.9 um. The channels between rows
stay at 9.8 to 10.2 um, and the port fields at the spine's ends keep their
82.1 um.

The top was then rebuilt with the AHB slave's fix for a transfer met during
its reset release (design review, T1). Flat timing found the fix's two new
flops 4.5 ps short of hold at FF in shift mode::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_ahb.early_held$_SDFF_PP0_
    ...
             -4.5   slack (VIOLATED)

With ``scan_mode`` high the reset port reaches them as data through the
synchronizer's bypass, and the flow never sees that path, because its
constraints hold ``scan_mode`` low. The delay chain that already guards the
synchronizers' reset pins in shift mode now also sits in front of these two
D pins.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (106.2 um partition)
     - frozen outline
   * - partition utilization
     - 51.7%
     - 53.97%
   * - partition setup / hold (ps), sign-off timing
     - +40.5 / +9.5
     - +35.9 / +9.5
   * - top setup / hold (ps), sign-off timing
     - +34.8 / +7.8
     - +35.6 / +10.1
   * - flat func setup / hold (ps)
     - +24.4 / +7.5
     - +25.6 / +9.8
   * - flat shift hold at FF (ps)
     -
     - -4.5 before the delay chain, +11.8 after
   * - widest channel, aspect
     - 10.2 um, 1.30
     - 10.21 um, 1.30
   * - router violations, partition / top
     - 0 / 0
     - 0 / 0

The sign-off figures are from ``signoff run --only timing`` on each level;
the whole runs follow in the next record. The utilization check, which now
wants 54% within 0.3 points, failed on the first pass's layout (rebuilt at
commit 53d880c) with 51.68% and passed here.
