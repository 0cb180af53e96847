Top, M8 and M9 straps for IR drop
=================================

The top's static drop was 3.29% on VDD and 2.94% on VSS against the
top's share of 2.3% (``top_signoff_2.rst``). The top was fed, as planned,
at four points along the M9 strap under each 16 um bump pad, with each
rail's bumps 50 um apart. M8 and M9 carried 1.6 um straps every 25 um per
rail, so a pad covered one strap at most, and M9 is thin (0.4 ohm a square
in the sign-off's extraction). The current of the spine's middle, where
the engine and register files sit, had to run along those few straps.

The straps on both layers are now 2 um wide (the layers' largest width)
every 7.2 um, so each pad lands on one or two straps of its own rail, and
``scripts/bump_sources.py`` writes the source points from the routed DEF,
four along every strap under each pad. A first try at 3 um was refused by
the grid builder (PDN-0107, largest width 2 um). M7 was left as it was,
because the spine's long buses run there.

.. list-table::
   :header-rows: 1

   * - figure
     - straps of 1.6 um every 25 um
     - straps of 2 um every 7.2 um
     - limit
   * - IR drop, worst rail (%)
     - 3.29
     - 1.28
     - 2.3
   * - IR drop (mV)
     - 23.0
     - 9.0
     -
   * - power, workload at TT (mW)
     - 40.4
     - 40.4
     -
   * - source points (VDD, VSS)
     - 192, 168
     - 384, 280
     -

The new figures come from a partial run (``--only grid,power,ir``) on a
build of the top in a separate folder, made while the whole run of the old
grid was still reading its files. The grid passed there as well.

The layout was then built again in the flow's own folder, with the same
DEF and netlist byte for byte, and a partial run of the layout and timing
checks (``--only placement,macros,grid,routing,parasitics,slack,clocks,
electrical,corners,power,ir,lvs,levels``) passed all of them but
``levels``, which had run before the partition's last run ended. Run
alone afterwards, ``levels`` passed. DRC, ``structure``, ``crossings`` and
the function checks were not run again on this layout. It differs from the
whole run's only in M8, M9 and their vias, and in the signal wires that
the router moved around the new vias.

.. list-table::
   :header-rows: 1

   * - figure of the final top
     - value
     - limit
   * - setup slack, SS (ps)
     - +34.8
     - 0
   * - hold slack, FF (ps)
     - +7.8
     - 0
   * - clock latency, SS, own registers (ps)
     - 322
     -
   * - clock skew, own registers (ps)
     - 24.1
     -
   * - IR drop (%)
     - 1.28
     - 2.3
   * - router violations
     - 0
     - 0

Flat timing and the flat clock check across both levels passed on the
final layout (``make flat-timing``, ``make flat-clock``):

.. list-table::
   :header-rows: 1

   * - flat figure (ps)
     - value
     - limit
   * - setup WNS, func, SS / FF
     - +24.4 / +257.2
     - 0
   * - hold WNS, func, SS / FF
     - +23.3 / +7.5
     - 0
   * - hold WNS, shift, SS / FF
     - +22.8 / +10.8
     - 0
   * - insertion to every flop and macro, SS
     - 368.5
     - 595
   * - skew over every flop and macro, SS
     - 34.5
     - 100
   * - clock port to a partition clock pin
     - 193.3
     - 270
   * - spread of the partition clock pins
     - 7.7
     - 20
   * - spine sinks from the partitions' mean
     - 16.6
     - 30

TNS was 0 in every mode and corner.
