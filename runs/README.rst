Runs
====

One row a run that decided something. Figures are copied from the run's own
reports under ``build/`` and the lines quoted in each record. Timing is at
the SS corner with 5% OCV and the clock uncertainty, before the clock tree
(ideal clocks), unless a row says otherwise. Trials of the CI run's time
have none of these figures and are recorded apart (:doc:`ci-time-1`).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-1
     - ``epd_panel``
     - detailed placement
     - +1.0
     - 0
     - -14.2 (ideal clocks)
     - not routed
     - not routed
     - 4,846 cells + 3,324 macros
     - :doc:`trial-1`
   * - trial-1
     - ``epd_node``
     - floorplan and grid; placement only in a scratch copy
     - -1,807 before repair (scratch)
     - not recorded
     - not measured
     - not routed
     - not routed
     - not measured
     - :doc:`trial-1`
   * - trial-2
     - ``epd_node``
     - detailed placement
     - +0.1
     - 0
     - +6.4 (ideal clocks)
     - not routed
     - not routed
     - 12,740.5 (83,963 cells) + panels and 4 macros
     - :doc:`trial-2`
   * - panel-route-1
     - ``epd_panel``
     - detailed route, fill, GDS, views, whole sign-off run
     - +16.9 (extracted)
     - 0
     - -23.0 at FF, +6.8 at SS (extracted)
     - 0
     - 2 (M4 spacing at the stacked banks)
     - 5,144 (40,619 cells) + 3,324 macros
     - :doc:`panel-route-1`
   * - trial-3
     - ``epd_node``
     - detailed placement
     - -81.3
     - -30,130
     - +10.0 (ideal clocks)
     - not routed
     - not routed
     - 12,744.1 (83,992 cells) + panels and 4 macros
     - :doc:`trial-3`
   * - node-cts-2
     - ``epd_node``
     - clock tree, setup and hold repair
     - -110.6
     - -45,433
     - -154.8 at SS, -147.8 at FF
     - not routed
     - not routed
     - not recorded (11,891 hold buffers, 2,035 gate copies added)
     - :doc:`node-cts-2`
   * - node-cts-3
     - ``epd_node``
     - clock tree, setup and hold repair (RTL ``08656ec``)
     - -89.2
     - -38,083
     - -111.4 at SS, -88.0 at FF
     - not routed
     - not routed
     - 83,998 cells placed; 12,499 hold buffers, 3,653 chain buffers, 2,069 gate copies added
     - :doc:`node-cts-3`
   * - trial-4
     - ``epd_node``
     - detailed placement (RTL ``1acaa3b``), second pass
     - -0.5
     - -0.5
     - +11.0 (ideal clocks)
     - not routed
     - not routed
     - 12,855.9 (84,756 cells) + panels and 4 macros
     - :doc:`trial-4`
   * - panel-route-2
     - ``epd_panel``
     - detailed route, fill, GDS, views; sign-off of the layout, logic and timing checks
     - +87.5 in the flow (extracted)
     - 0
     - -1.7 at FF (sign-off, 2 endpoints)
     - 0
     - 0
     - 5,112.7 (40,494 cells) + 3,324 macros
     - :doc:`panel-route-2`
   * - node-grt-1
     - ``epd_node``
     - global route and setup repair; hold repair stopped (RTL ``08656ec``)
     - -118.3 after repair
     - -41,225
     - -399.6 at the start of the hold repair
     - 0
     - not routed
     - not written
     - :doc:`node-grt-1`
   * - node-cts-4
     - ``epd_node``
     - clock tree of the frozen RTL; failed in legalization after the hold chains
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not written
     - :doc:`node-cts-4`
   * - panel-route-3
     - ``epd_panel``
     - frozen RTL, detailed route, fill, GDS, views, whole sign-off
     - +14.1 in the flow (extracted)
     - 0
     - +2.0 at FF in the flow
     - 0
     - 0
     - 5,118.1 (40,530 cells) + 3,324 macros
     - :doc:`panel-route-3`
   * - panel-route-4
     - ``epd_panel``
     - clock tree to GDS and views again from panel-route-3's placement, whole sign-off: SIGNOFF PASS
     - +114.0 at SS in ``func`` (sign-off, extracted)
     - 0
     - +2.6 at FF (sign-off)
     - 0
     - 0
     - 5,122 (40,577 cells) + 3,324 macros
     - :doc:`panel-route-4`
   * - node-route-1
     - ``epd_node``
     - detailed placement (band blockage)
     - +60.7
     - 0
     - +10.2 (ideal clocks)
     - not routed
     - not routed
     - 12,525.8 (83,240 cells) + panels and 4 macros
     - :doc:`node-route-1`
   * - node-route-1, tree v3
     - ``epd_node``
     - clock tree and hold repair
     - +4.5
     - 0
     - -29.4 at SS, -55.4 at FF
     - not routed
     - not routed
     - not reported (12,137 hold buffers added)
     - :doc:`node-route-1`
   * - node-route-1, tree v3 levelled
     - ``epd_node``
     - global route, trees levelled, before repair
     - -196.1
     - -33,751.2
     - -110.4 at SS, -120.3 at FF
     - 0
     - not routed
     - not reported
     - :doc:`node-route-1`
   * - node-route-1, tree v3 levelled
     - ``epd_node``
     - global route, after repair and antennas
     - -228.3 (ten endpoints)
     - -2,893.8
     - +9.8 at SS, +8.7 at FF
     - 0
     - not routed
     - not reported (3,751 hold buffers added)
     - :doc:`node-route-1`
   * - node-route-1, tree v3 levelled
     - ``epd_node``
     - detailed route, stopped in its fourth pass
     - not measured
     - not measured
     - not measured
     - 0 (global route)
     - 3,097 after the third pass
     - not reported
     - :doc:`node-route-1`
   * - node-route-2
     - ``epd_node``
     - mend and second repair on the global routes
     - -2.4 (global routes)
     - -2.4
     - +10.3 at SS, +6.3 at FF (global routes)
     - 0
     - not routed
     - not reported (218 ties, 186 hold buffers added)
     - :doc:`node-route-2`
   * - node-route-2
     - ``epd_node``
     - detailed route, fill, GDS (ECO not finished), whole sign-off run
     - -37.0 (extracted)
     - -74.0
     - -18.6 at SS, -11.1 at FF (extracted)
     - 0
     - 0 (router)
     - 81,954 um2 with the panels, 104,925 cells
     - :doc:`node-route-2`
   * - node-route-3
     - ``epd_node``
     - synthesis again, placement
     - +45.2
     - 0
     - +8.0 (ideal clocks)
     - not routed
     - not routed
     - 79,868 um2 with the panels, 82,814 cells synthesized
     - :doc:`node-route-3`
   * - node-route-3
     - ``epd_node``
     - H-tree trunk and clock tree, repair
     - -31.5
     - -761.5
     - -9.6 at SS, -39.7 at FF
     - not routed
     - not routed
     - not reported (99,682 cells)
     - :doc:`node-route-3`
   * - node-route-3
     - ``epd_node``
     - global route, taps levelled again, repair, antennas
     - -159.7 (global routes)
     - -1,359.0
     - +16.5 at SS, +9.9 at FF (global routes)
     - 0
     - not routed
     - not reported
     - :doc:`node-route-3`
   * - node-route-3
     - ``epd_node``
     - mend (chains cut to two cells), repair on the global routes (hold at 20 ps stopped, then at 10 ps)
     - -39.9 (global routes)
     - -68.5
     - +16.5 at SS, +8.7 at FF (global routes)
     - 0
     - not routed
     - not reported
     - :doc:`node-route-3`
   * - node-route-3
     - ``epd_node``
     - detailed route, ECO on the extracted routes, fill, GDS, whole sign-off run
     - -8.5 (extracted)
     - -20.3
     - met at SS, TT and FF (+4.3 at FF, extracted)
     - 0
     - 0 (router and sign-off)
     - 15,140.6 um2 of cells (103,150 cells), 82,283 um2 with the panels
     - :doc:`node-route-3`
   * - node-route-4
     - ``epd_node``
     - node-route-3 with the grid of ``daad360``: placement, clock tree, global route
     - -31.5 after the tree (as node-route-3)
     - -761.5
     - -9.6 at SS, -39.7 at FF after the tree
     - 0
     - not routed
     - not reported
     - :doc:`node-route-4`
   * - node-eco-3
     - ``epd_node``
     - node-route-5's route through the two-pass ECO, reroute, finish, whole sign-off run, own checks
     - +19.8 (extracted, ECO's own); sign-off slack met in every mode and corner
     - 0
     - +17.4 at SS, +3.5 at FF (extracted)
     - 0
     - 0 router violations
     - 81,680 um2 design area, 100,450 cells, SLVT 21.2%
     - :doc:`node-eco-3`
   * - node-route-6
     - ``epd_node``
     - synthesis of ``1baad56``'s RTL, grid of ``2eaefb7``, placement, clock tree, global route with repair, detailed route, three ECO passes with the reroute, finish and GDS; own checks; two whole sign-off runs (the second with the panel's own run beside it); the top's new timing models at SS and FF
     - +9.1 at SS in ``func`` (sign-off, extracted); flat +8.9
     - 0
     - +13.0 at SS, +5.2 at FF (sign-off); flat +2.6 at FF
     - 0 (9 extra iterations)
     - 0 router violations; ``signoff`` drc passes (247 windows)
     - 81,506 um2 design area, 98,021 cells, SLVT 22.2%
     - :doc:`node-route-6`
   * - node-rtl-1
     - ``epd_node``
     - synthesis with every register kept, rtl and equiv checks on the linked and the scan-swapped database
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 83,196 cells at synthesis
     - :doc:`node-rtl-1`
   * - node-mutants-1
     - ``epd_node``
     - mutant check of the RTL, the six survivors worked through
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - :doc:`node-mutants-1`
   * - node-ir-1
     - ``epd_node``
     - static IR on copies of node-route-5's routed database with the grid's M8 and M9 rebuilt
     - not timed
     - not timed
     - not timed
     - node-route-5's
     - not run
     - node-route-5's; VSS 1.56% on the grid of ``daad360``, 0.97% on the denser mesh
     - :doc:`node-ir-1`
   * - node-rtl-2
     - ``epd_node``
     - rtl check alone on variants of node-route-5's grid, global placement, placement and route databases
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - node-route-5's
     - :doc:`node-rtl-2`
   * - trial-5
     - ``epd_node``
     - node-route-3's synthesis placed from data-flow seeds, grid of ``daad360``: placement, clock tree, global route with repair
     - +0.1 after repair on the global routes (-238.7 before, on ``scan_en``)
     - 0 after repair (-15,720.6 before)
     - -10.1 at SS, -36.1 at FF before repair on the global routes
     - 0 (9 extra iterations)
     - not routed
     - 12,600.6 um2 of cells (82,247 cells) after placement
     - :doc:`trial-5`
   * - node-eco-2
     - ``epd_node``
     - node-route-3's route through the ECO of ``8af480c``, finish, GDS, whole sign-off run
     - -0.41 on 1 endpoint (extracted, sign-off); flat -56.9
     - -0.41 (sign-off)
     - +4.3 at FF (sign-off); flat -38.7 at SS
     - 0
     - 0 (router and sign-off)
     - 15,153.7 um2 of cells
     - :doc:`node-eco-2`
   * - node-route-5
     - ``epd_node``
     - synthesis of ``040511a``, placement by seeds, clock tree, global and detailed route, ECO, reroute, finish, GDS; static IR and rtl run alone
     - -32.1 (extracted, after the reroute)
     - -162.5
     - +7.7 at SS, -1.4 at FF (extracted)
     - 0 (9 extra iterations)
     - 0 after the reroute (2,047 after the ECO's own route)
     - design area 81,662 um2 with the panels and macros (70% of the core)
     - :doc:`node-route-5`
   * - release-run-1
     - ``epd_panel``
     - ``make signoff`` from an empty build folder: synthesis to GDS on four threads, route mend of ``f74a162``, views, ``signoff run --release``
     - +124.9 at SS (sign-off)
     - 0
     - +3.6 at FF, +29.3 at SS (sign-off)
     - 0
     - 1 router violation, 0 after the mend; sign-off routing and drc pass
     - 40,539 cells, SLVT 0.2%
     - :doc:`release-run-1`
   * - release-run-1
     - ``epd_node``
     - the same run: synthesis to GDS with three ECO passes, own checks; its sign-off, views and check-views cut by a machine change, build folder lost
     - +15.9 at SS (the finish's own extraction); flat +6.8 in ``func``
     - 0
     - +18.3 at SS, +6.5 at FF (the finish's own extraction)
     - 0 (9 extra iterations)
     - 0 router violations; no sign-off verdict
     - 98,072 cells, SLVT 22.2%
     - :doc:`release-run-1`
   * - release-run-2
     - ``epd_panel``
     - ``make signoff`` from an empty build folder at ``f74a162`` (panel stages), ``signoff run --release`` with the lock read
     - +124.9 at SS (sign-off)
     - 0
     - +3.6 at FF, +29.3 at SS (sign-off)
     - 0
     - 1 router violation, 0 after the mend; sign-off routing and drc pass
     - 40,539 cells, SLVT 0.2% (the same layout as release-run-1)
     - :doc:`release-run-2`
   * - release-run-2
     - ``epd_node``
     - the same run, top stages at ``2b857ad`` (panel chains' root buffer): synthesis, placement, clock tree, global route with repair, detailed route, first ECO pass, reroute; stopped in the second ECO pass
     - +1.7 after the clock tree; -53.6 after repair on the global routes; -47.8 extracted before the ECO; -14.1 extracted after the reroute
     - -47.0 (extracted after the reroute)
     - +19.3 at SS, +2.1 at FF (extracted after the reroute)
     - 0 (9 extra iterations)
     - 0 router violations (detailed route and reroute)
     - 97,495 cells after repair on the global routes
     - :doc:`release-run-2`
   * - release-run-3
     - ``epd_panel``
     - ``make signoff`` from an empty build folder at ``67d78ad`` (abort and slot-pairing RTL): synthesis to GDS, then ``signoff run --release`` (28 passed, record failed against panel-route-4's figures), ``signoff run --record``, and ``signoff run --release`` again at ``e399d09`` (SIGNOFF PASS, 29 passed)
     - +127.1 (sign-off, extracted)
     - 0
     - +0.9 at FF (sign-off)
     - 0
     - 0 router violations, sign-off DRC passed
     - 5,236.1 um2 of cells in the frozen outline, 53.8% at the floorplan
     - :doc:`release-run-3`
   * - release-run-3
     - ``epd_node``
     - the same run, top stages to GDS at ``7b3ee74`` (three ECO passes, each followed by a whole reroute); ``check-targets`` and four-state passed; sign-off stopped unfinished
     - +43.3 at placement (ideal clocks); +1.3 after the clock tree; -11.7 after repair on the global routes; +5.7 extracted after the route; -39.1, -3.4 after the first and second reroutes; -32.0 at the finish (SS, extracted)
     - -332.4 (finish)
     - +10.9 at SS, +2.0 at FF (finish)
     - 0 after the extra iterations
     - 0 router violations (route and three reroutes); the ECO's own route of changed nets stopped at 96 and 1,392
     - 83,709 cells at synthesis, 99,254 at the finish
     - :doc:`release-run-3`
   * - release-run-4
     - ``epd_panel``
     - synthesis to GDS and views at ``eeec6db``'s RTL on four threads, then ``signoff run`` without ``--record`` or ``--release`` (27 passed, crossings and record failed)
     - +22.8 at the finish, +26.2 in the sign-off (extracted)
     - 0
     - +5.3 at FF (finish and sign-off)
     - 0
     - 0 router violations, sign-off DRC passed
     - 5,233.6 um2 of cells (41,233 cells) at the finish, 56.5% with the macros
     - :doc:`release-run-4`
   * - release-run-4
     - ``epd_node``
     - synthesis of ``6c4d7b0``, placement with the holds of ``b47a3e7``, clock tree, global route with repair, detailed route, three ECO passes each followed by a whole reroute, finish and GDS, no sign-off
     - +1.0 at placement (ideal clocks), +0.5 after the clock tree, -6.6 and +14.6 after the two repairs on the global routes, -28.5, -0.7 and +10.0 read by the three ECO passes, +8.7 at the finish (extracted)
     - 0 (finish)
     - +16.0 at SS, +1.7 at FF (finish)
     - 0 after 5 extra iterations
     - 0 router violations (route and three reroutes) and 0 antenna violations, sign-off DRC not run
     - 84,411 cells at synthesis, design area 81,772 um2 at the finish (70%)
     - :doc:`release-run-4`
   * - release-run-5
     - ``epd_panel``
     - synthesis to GDS and views at ``7f0f195``'s RTL on eight threads (third start), then ``signoff run --record`` (28 passed) and ``--release`` (29 passed)
     - +39.1 at the finish, +52.7 in the sign-off (extracted)
     - 0
     - +1.2 at FF at the finish, +1.0 in the sign-off
     - 0
     - 0 router violations, sign-off DRC passed
     - 5,261.9 um2 of cells (41,617 cells) at the finish, 56.7% with the macros; 53.9% at the floorplan
     - :doc:`release-run-5`
   * - release-run-5
     - ``epd_node``
     - synthesis, floorplan to GDS at ``7f0f195``'s RTL (third start), three ECO passes each followed by a whole reroute, no sign-off
     - +27.7 at placement (ideal clocks), +19.9 after the global route's repairs, +3.7, +4.1 and +13.6 read by the ECO passes, +13.2 at the finish (extracted)
     - 0 (finish)
     - +23.6 at SS, +6.8 at FF (finish)
     - 0
     - 0 router violations (route and three reroutes), sign-off DRC not run
     - 84,573 cells at synthesis
     - :doc:`release-run-5`
   * - release-run-6
     - ``epd_panel``
     - synthesis to GDS and views at ``7f0f195``'s RTL on eight threads, then ``signoff run`` (29 passed)
     - +39.1 at the finish, +52.7 in the sign-off (extracted)
     - 0
     - +1.2 at FF at the finish, +1.0 in the sign-off
     - 0
     - 0 router violations, sign-off DRC passed
     - 5,261.9 um2 of cells (41,617 cells) at the finish, the same layout as release-run-5's
     - :doc:`release-run-6`
   * - release-run-6
     - ``epd_node``
     - synthesis to the first ECO pass, the same figures as release-run-5's; stopped in the reroute after it; the last ECO stage tried in scratch folders (its route stopped on DRT-1231)
     - +27.7 at placement (ideal clocks), +0.2 after the clock tree, +19.9 after the global route's repairs, +3.7 read by the first ECO pass
     - not recorded
     - +14.7 at placement, -8.2 at FF after the clock tree, +3.8 at FF read by the first ECO pass
     - 0
     - 0 router violations in the first detailed route (785,645 um)
     - 84,573 cells at synthesis
     - :doc:`release-run-6`
