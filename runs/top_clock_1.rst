Top, clock tree and shift-mode removal in flat timing
=====================================================

The first routed top met every clock target of the plan in flat timing but
one. The tree balances each partition by the slow view's largest insertion
delay (163 ps), while the partitions' flops arrive on average about 160 ps
behind their clock pin with the late derate, so the spine came out late
against them::

    FLAT partition_sinks mean 323.1 spine_offset 34.9
    earliest spine sink u_north.code_q[10]$_SDFF_PP0_/CLK 324.0
    latest spine sink u_engine.g_row[1].u_rf.u_macro/rclk 358.0

Every spine sink was 1 to 35 ps after the partitions' mean, so one
``BUFx4f_ASAP7_75t_L`` goes in front of each partition clock pin once the tree
is built. All eight move by the same amount, and their spread stays.

.. list-table::
   :header-rows: 1

   * - flat figure, SS with the late derate (ps)
     - before
     - after
     - limit
   * - insertion to every flop and macro
     - 358.0
     - 368.1
     - 595
   * - skew over every flop and macro
     - 48.4
     - 44.9
     - 100
   * - clock port to a partition clock pin
     - 172.2
     - 192.8
     - 270
   * - spread of the partition clock pins
     - 19.4
     - 19.9
     - 20
   * - spine sinks from the partitions' mean
     - 34.9
     - 18.1
     - 30

The same layout's flat timing was met in functional mode at both corners,
but shift mode failed removal at the reset synchronizers::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_hrst_sync.stages[1]$_DFF_PN0_
       75.0  162.7   clock uncertainty
       44.0  206.7   library removal time
      -88.6   slack (VIOLATED)

The shift constraints time the reset ports straight into the
synchronizers' reset pins, with the tester's edge at the clock and the
75 ps hclk uncertainty, which functional mode leaves out. Hold repair does
not take removal checks, and a second hold repair under the shift
constraints found nothing to do and left the shift input delays on the
reset ports (a -3 ns setup miss once the functional file was read back),
so that try was dropped. The layout now places four ``HB4xp67_ASAP7_75t_L``
(about 52 ps each at SS and 30 ps at FF) in front of the two reset pins of
each synchronizer. Flat timing then showed the AHB answer synchronizer's
clear, which ``hresetn`` also reaches straight in shift mode, 29 ps short
of hold at FF, and its two D pins got the same chain. Functional mode
bounds the resets at a whole period.

.. list-table::
   :header-rows: 1

   * - flat hold slack, shift mode (ps)
     - first layout
     - synchronizer resets delayed
     - answer synchronizer too
   * - SS
     - -88.6
     - +8.9
     - +43.2
   * - FF
     - -79.8
     - -29.2
     - +11.6

The 20 ps spread of the partition clock pins is met by 0.1 ps. The rows
differ by their distance from the tree's root at mid-spine, and no further
balancing was tried.
