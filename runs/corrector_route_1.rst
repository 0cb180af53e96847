Partition, first route: one spacing fault between the SRAMs
===========================================================

The first pass of the partition from placement to GDS built the clock tree
with LVT buffers, repaired setup and hold after it, and routed clean but
for one marker. The router left it between the history memory's lowest
read-data pin and the capture memory's M4 obstruction, which touched it
with the two macros stacked at zero gap::

    violation type: Metal Spacing
        srcs: net:_02981_ inst:u_capture.u_capture_ram.u_macro
        bbox = (17.7760, 44.1600) - (17.8000, 44.2080) on Layer M4

The sign-off command's routing check found the same marker, and passed
placement, grid, macros, slack, electrical and clocks on this layout. The
history memory moved up by 20 M4 tracks (0.96 um). A first try that
snapped the macros to rows instead of tracks left 266 pins off the track
grid, and global route stopped with DRT-0073, so both corners now snap to
the M4 pitch.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router violations
     - 1
     - 0
   * - setup slack at global route (ps)
     - +22.3
     - +22.3
   * - sign-off setup slack, SS (ps)
     - +30.0
     - not rerun by this record
   * - sign-off hold slack, FF (ps)
     - +6.9
     - not rerun by this record

The sign-off figures of the first layout came from a partial run
(``--only placement,macros,grid,routing,ir,slack,clocks,electrical``). Its
``ir`` check did not run, because the bench that gives the power needed
the register file's model in the partition's configuration.
