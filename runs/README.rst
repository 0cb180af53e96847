Runs
====

Each row is a run of the flow or of the sign-off command that decided
something, and each name is the record beside this file. Slack at
placement is the flow's own estimate with ideal clocks. After routing it
is the sign-off command's, with extracted parasitics, or else the one
named. Hold is the worst hold slack over the slow and fast corners.
Overflow is that of the final global route, and DRC counts the router's
markers. Area is the placed standard cell area without macros, from the
sign-off command once it ran and from the flow's placement report before.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``synthesis_1``
     - synthesized
     - -172.7 (ideal, before repair)
     -
     -
     -
     -
     - 2,808
   * - ``placement_1``, partition
     - placed
     - -3.6
     - -3.6
     - -5.4
     -
     -
     - 3,160
   * - ``corrector_route_1``
     - GDS, partial sign-off
     - +30.0
     - 0
     - +6.9
     - 0
     - 1
     - 3,195
   * - ``corrector_signoff_1``
     - GDS, whole sign-off stopped after the layout checks
     - +40.5
     - 0
     - +9.5
     - 0
     - 0
     - 3,192
   * - ``corrector_signoff_2``
     - GDS, whole sign-off (FAIL: gatesim, structure)
     - +40.5
     - 0
     - +9.5
     - 0
     - 0
     - 3,192
   * - ``corrector_signoff_2``, last run
     - GDS, whole sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +9.5
     - 0
     - 0
     - 3,192
   * - ``placement_1``, top
     - placed
     - -19.5
     - -95.6
     - -52.6
     -
     -
     - 5,730
   * - ``top_route_1``
     - detailed route
     - +19.3 (global route)
     - 0
     - +12.3 (global route)
     - 0
     - 1,332
     - 7,080
   * - ``top_route_2``
     - detailed route, then GDS
     - +16.1 (global route)
     - 0
     - +12.0 (global route)
     - 0
     - 1,317, then 0
     - 5,800
   * - ``top_clock_1``
     - GDS, flat timing
     - +31.6 (flat)
     - 0
     - -88.6 (flat, shift)
     - 0
     - 0
     - 5,800
   * - ``top_signoff_1``
     - GDS, two whole sign-offs stopped after timing
     - +31.6 (flat)
     - 0
     - +11.6 (flat)
     - 0
     - 0
     - 5,800
   * - ``top_signoff_2``
     - GDS, whole sign-off (FAIL: ir, structure, crossings, levels)
     - +37.8
     - 0
     - +11.2
     - 0
     - 0
     - 5,913
   * - ``top_grid_1``
     - GDS, partial sign-off of the final layout (all 13 checks run pass)
     - +34.8
     - 0
     - +7.8
     - 0
     - 0
     - 5,911
   * - ``signoff_final_1``, partition
     - GDS, whole sign-off (PASS)
     - +40.5
     - 0
     - +9.5
     - 0
     - 0
     - 3,192
   * - ``signoff_final_1``, top
     - GDS, whole sign-off (FAIL: levels only)
     - +34.8
     - 0
     - +7.8
     - 0
     - 0
     - 5,911
   * - ``signoff_final_1``, top, second run
     - GDS, whole sign-off (PASS)
     - +34.8
     - 0
     - +7.8
     - 0
     - 0
     - 5,911
   * - ``outline_1``, partition
     - GDS at the frozen outline, timing-only sign-off
     - +35.9
     - 0
     - +9.5
     - 1 track
     - 0
     - 3,192
   * - ``outline_1``, top
     - GDS around the narrower partitions, timing-only sign-off
     - +35.6
     - 0
     - +10.1
     - 2 tracks
     - 0
     - 5,859
   * - ``clean_signoff_1``
     - clean checkout, make signoff with --release (partition PASS, top
       FAIL: record only)
     - +35.6
     - 0
     - +10.1
     - 2 tracks
     - 0
     - 5,859
   * - ``release_1``
     - clean checkout, make signoff with --release (PASS at both levels)
     - +35.6
     - 0
     - +10.1
     - 2 tracks
     - 0
     - 5,859
   * - ``flat_timing_2``
     - flat timing of the release layouts on the sign-off's netlists and
       extraction, every register clocked
     - +35.6 (flat)
     - 0
     - +10.1 (flat)
     -
     -
     -
   * - ``eco_1``
     - release 1.1 ECO on the routed release 1.0 top, whole sign-off of
       the ECO top (PASS after four failed or stopped runs)
     - +35.6
     - 0
     - +6.7
     -
     - 0
     - 5,871
   * - ``release_1_1``
     - clean checkout, make signoff with --release: release 1.0 rebuilt,
       the ECO, PASS at the partition and the ECO top
     - +35.6
     - 0
     - +6.7
     -
     - 0
     - 5,871
   * - ``outline_2``, compact partition, SRAMs on their side
     - routed, sign-off PASS (opened SRAM abstract); the top's DRC then
       failed on the SRAMs' M4 (M4.W.3)
     - +36.7
     - 0
     - +10.4
     - 
     - 0
     - 3,227
   * - ``outline_2``, compact top A, 50 um spine
     - detailed route stopped with 12 violations
     - +25.4 (after the tree, flow)
     -
     -
     - 119
     - 12
     -
   * - ``outline_2``, compact top B, 56 um spine and keep-outs
     - detailed route stalled at 11 to 42 violations, stopped
     - +27.4 (after the tree, flow)
     -
     -
     - 114
     - 11 to 42
     -
   * - ``outline_2``, compact top C, 56 um spine, M6 straps held off
     - whole sign-off: FAIL on DRC, hold, equiv, rtl, crossings
     - +14.7
     - 0
     - -11.3
     - 130
     - 0
     - 6,343
   * - ``outline_2``, compact top D, 50 um spine, M6 straps held off (4
       threads)
     - routed
     - +23.2 (after the tree, flow)
     -
     -
     - 18
     - 0
     -
   * - ``outline_2``, compact top without a skew bound
     - whole sign-off PASS; flat clock FAIL (pin spread 44.1 ps, spine
       offset 33.9 ps)
     - +17.4
     - 0
     - +11.8
     - 104
     - 0
     - 6,205
   * - ``outline_2``, six clock tree trials
     - routed, parasitics and flat clock only; the last passes
     -
     -
     -
     -
     - 0
     -
   * - ``release_2``
     - clean-checkout release sign-off of both compact levels
     - +17.2
     - 0
     - +7.2
     - 4
     - 0
     - 6,181
   * - ``release_2``, release 1.1 rebuilt by its own target
     - clean-checkout release sign-off of the partition and the ECO top
     - +35.6
     - 0
     - +6.7
     -
     - 0
     -
   * - ``speed_grade_1``, release 2.1 timed at 800 ps
     - release 2.1's sign-off netlists and SS parasitics, flat (no layout
       run)
     - -86.8
     - -38,499 (18,785 endpoints listed; 1,539 failing)
     -
     -
     -
     -
   * - ``speed_grade_1``, trial of release 2.1's RTL at 800 ps
     - routed, flat on the flow's extraction
     - -58.7
     - -3,862.5
     -
     - 6,928 after repair
     -
     -
   * - ``release_3``, development run with ``--record``
     - whole sign-off of both speed levels (SIGNOFF PASS); flat clock
       missed the partition pin spread (22.8 ps)
     - +26.6
     - 0
     - +12.2
     -
     - 0
     - 6,565
   * - ``release_3``
     - clean-checkout release sign-off of both speed levels
     - +18.8
     - 0
     - +11.8
     - 85 (each edge with free tracks)
     - 0
     - 6,579
   * - ``release_3_2``, release 3.2's top, ``--record`` run
     - whole sign-off of ``greenfinch_dpc_r32`` (SIGNOFF PASS), after
       three layouts (port buffer, shift hold, flat clock spread)
     - +25.6
     - 0
     - +6.2
     - not read
     - 0
     - 6,506
   * - ``release_3_2``, release 2.2's top, ``--record`` run
     - whole sign-off of ``greenfinch_dpc_r22`` (SIGNOFF PASS), after
       three layouts (flat clock spine offset)
     - +27.2
     - 0
     - +11.3
     - not read
     - 0
     - 6,213
   * - ``release_3_2``, release 2.2's top with hresp's reset mask,
       ``--record`` run
     - whole sign-off of ``greenfinch_dpc_r22`` (SIGNOFF PASS); flat
       clock PASS (spread 17.5 ps, spine offset 29.4 ps)
     - +17.7
     - 0
     - +4.4
     - not read
     - 0
     - 6,257
   * - ``release_3_2``, release 3.2's top with hresp's reset mask,
       ``--record`` run on its second layout
     - whole sign-off of ``greenfinch_dpc_r32`` (SIGNOFF PASS); flat
       clock missed (spread 20.7 ps, spine offset 32.6 ps)
     - +24.5
     - 0
     - +4.9
     - not read
     - 0
     - 6,458
   * - ``release_3_2``, release 3.2's top with hresp's reset mask,
       ``--record`` run on its third layout (BUFx2 partition clock leaves)
     - whole sign-off of ``greenfinch_dpc_r32`` (SIGNOFF PASS); flat
       clock PASS (spread 15.1 ps, spine offset 25.7 ps)
     - +18.8
     - 0
     - +9.5
     - not read
     - 0
     - 6,440
