Top, first global route: buffers against crosstalk
==================================================

The first global route of the top (eight routed partition views, 42,000
spine cells) ended with a repair that buffered nearly every net into or
over a partition::

    [INFO RSZ-9972] Found 12742 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 13984 buffers in 12342 nets.

No slew, capacitance or crosstalk limit of ours asks for those buffers.
They cost area in the spine's channels and pushed the first routes to
16,584 tracks of overflow. The repair is part of the router's own timing
aim, so that part is turned off in the tool settings that the floorplan
hook sources (see the notes in ``tools/``). Setting it through a make
variable changed nothing, which the second run showed before the hook was
written.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - before
     - after
   * - buffers from repair_design
     - 13,984
     - 2
   * - overflow of the first routes (tracks)
     - 16,584
     - 14,300
   * - final congestion (H / V edges over)
     - 1 / 1
     - 0 / 2, all with free tracks
   * - setup slack after repair (ps)
     - +19.3
     - +16.1
   * - hold buffers
     - 1,448
     - 1,117

Detailed route of both runs still failed on the register files, which
``top_route_2.rst`` covers.
