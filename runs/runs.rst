====
Runs
====

Every run is at 8 threads, the ECO stages, C0, D0, D1, E0, F0 and F1 at 4. WNS, TNS and hold are the flow's own figures at
the stage reached (slow corner for setup, worst corner for hold), except in
the sign-off rows, which give sign-off's (SS and FF, extracted). Overflow is
in tracks over the router's reserve, and DRC counts the router's markers,
then the deck's where one ran. Area is the placed cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Placement
     - 657aec3
     - placed
     - +37.0
     - 0
     -
     -
     -
     - 8,944
     - ``place_657aec3.rst``
   * - First tree, 15 ps hold margin
     - bf7269f
     - tree
     - +42.1
     - 0
     - +15.0
     -
     -
     - 9,607
     - ``tree_hold.rst``
   * - First route
     - bf7269f
     - detailed route
     - +25.3
     - 0
     -
     - 334
     - 642 (418 grid, 224 notch)
     - 9,538
     - ``route_grid.rst``
   * - Chains by leaf, M8 offset
     - bf7269f
     - GDS
     - +65.1
     - 0
     - +8.1
     - 150
     - 224 (notch)
     - 9,376
     - ``tree_hold.rst``, ``route_grid.rst``
   * - Clock gate copies, M6 at 6.48 um
     - bf7269f
     - global route
     - +49.3
     - 0
     - +8.1
     - 51
     -
     - 9,428
     - ``route_grid.rst``
   * - First whole sign-off
     - b45a8f8
     - sign-off
     - +56.3
     - 0
     - +0.07
     - 33
     - 0 router, 70 deck
     - 9,389
     - ``signoff_grid.rst``
   * - Second whole sign-off, recorded
     - b45a8f8
     - sign-off
     - +56.3
     - 0
     - +0.07
     - 33
     - 0 router, 70 deck
     - 9,389
     - ``signoff_grid.rst``, ``signoff_b45a8f8.txt``
   * - Grid trials (M9 2.4 um, dense M8, cut limits)
     - b45a8f8
     - GDS
     - +31.1 to +72.7
     - 0
     - +4.7 to +7.5
     - 24 to 53
     - 224 to 1,325 router, 80 deck
     - 9,408 to 9,461
     - ``signoff_grid.rst``
   * - Grid with M7 straps and a wide M8
     - cb3d391
     - sign-off (drop, DRC, routing, slack)
     - +67.8
     - 0
     - +6.3
     - 49
     - 0 router, 0 deck
     - 9,303
     - ``signoff_grid.rst``
   * - Whole sign-off on the new grid
     - 7937da5
     - SIGNOFF PASS
     - +67.8
     - 0
     - +6.3
     - 49
     - 0 router, 0 deck
     - 9,303
     - ``signoff_7937da5.txt``
   * - Placement of the frozen RTL
     - 69b9343
     - placed
     - +8.4 (ECO 1 bound)
     - 0
     -
     -
     -
     - 8,932
     - ``eco1_trial.rst``
   * - Whole sign-off on the frozen RTL
     - 02587dd
     - sign-off, electrical and record failed
     - +22.5
     - 0
     - +6.1
     - 53
     - 0 router, 0 deck
     - 9,300
     - ``signoff_072bd83.txt``
   * - Whole sign-off with input port buffers, recorded
     - 072bd83
     - SIGNOFF PASS
     - +22.5
     - 0
     - +6.1
     - 53
     - 0 router, 0 deck
     - 9,300
     - ``signoff_072bd83.txt``
   * - Whole sign-off with the new directed runs
     - 7f7b739
     - SIGNOFF PASS
     - +22.5
     - 0
     - +6.1
     - 53
     - 0 router, 0 deck
     - 9,300
     - ``signoff_7f7b739.txt``
   * - Whole sign-off of A0 under the new limits, recorded
     - a969150
     - SIGNOFF PASS
     - +22.5
     - 0
     - +6.1
     - 53
     - 0 router, 0 deck
     - 9,300
     - ``signoff_a0_a969150.txt``
   * - ECO 1 on the routed A0, first patch, netlist step sizing only
     - 545f6a2
     - ECO GDS and sign-off timing
     - +51.2
     - 0
     - +6.1
     - 91
     - 0 router
     - 9,314
     - ``eco_route.rst``
   * - ECO 1 with the counter fix, logic rebuilt in repair
     - c47f3d1
     - ECO route
     - +44.4 (flow)
     - 0
     - +6.2 (flow)
     -
     - 0 router
     -
     - ``eco_route.rst``
   * - B0, first patch that passed its own check
     - 0b04778
     - ECO GDS, equivalence and gate simulation failed
     - +12.7 (flow)
     - 0
     - +6.0 (flow)
     - 103
     - 0 router
     -
     - ``eco_route.rst``
   * - B0 with the CTRL read and reset fixes of the patch
     - 88e02e7
     - ECO GDS, equivalence
     - +14.6 (flow)
     - 0
     - +5.9 (flow)
     - 89
     - 0 router
     -
     - ``eco_route.rst``
   * - Whole sign-off of A0, ECO 1 and B0, recorded
     - 88e02e7
     - A0 and ECO 1 SIGNOFF PASS, B0 frozen failed on an exception name,
       SIGNOFF PASS once mended (b1bed8a)
     - +22.5, +45.5, +27.0
     - 0
     - +6.1, +6.1, +5.9
     - 53, 98, 89
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318
     - ``eco_route.rst``, ``signoff_eco_88e02e7.txt``
   * - Whole sign-off of A0, ECO 1 and B0 from a clean clone
     - b67f304
     - SIGNOFF PASS on all three, record checked
     - +22.5, +45.5, +27.0
     - 0
     - +6.1, +6.1, +5.9
     - 53, 98, 89
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318
     - ``signoff_b67f304.txt``
   * - Release runs and hand-off views, same clone
     - b67f304 layouts, 6aa3f63
     - SIGNOFF PASS with --release on all three, views read back
     - +22.5, +45.5, +27.0
     - 0
     - +6.1, +6.1, +5.9
     - 53, 98, 89
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318
     - ``release_1.0.rst``
   * - C0, first run with A0's settings
     - B0 at release 1.0
     - global route
     - +27.1
     - 0
     - +5.9
     - 192
     -
     -
     - ``c0.rst``
   * - C0, final settings
     - 37bcedc
     - routed, final report
     - +62.3
     - 0
     - +8.2
     - 0
     - 224 router (notch)
     -
     - ``c0.rst``
   * - Whole sign-off of the C0 variant's layout
     - 37bcedc
     - SIGNOFF FAIL: clocks (port skew 52.4 ps), record
     - +69.3
     - 0
     - +8.4
     - 0
     - 0 router, 0 deck
     - 9,236
     - ``c0.rst``
   * - C0 routed ECO, whole sign-off with --record
     - d3ffe1b
     - SIGNOFF PASS
     - +68.9
     - 0
     - +8.4
     - 0
     - 0 router, 0 deck
     - 9,236
     - ``c0.rst``, ``signoff_c0_d3ffe1b.txt``
   * - Whole sign-off of A0, ECO 1, B0 and C0 from a clean clone
     - 50da853
     - SIGNOFF PASS on all four, record checked
     - +22.5, +45.5, +27.0, +68.9
     - 0
     - +6.1, +6.1, +5.9, +8.4
     - 53, 98, 89, 0
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236
     - ``signoff_50da853.txt``
   * - Release runs and hand-off views, same clone
     - 50da853 layouts, d19779d
     - SIGNOFF PASS with --release on all four, views timed within 2 ps of sign-off
     - +22.5, +45.5, +27.0, +68.9
     - 0
     - +6.1, +6.1, +5.9, +8.4
     - 53, 98, 89, 0
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236
     - ``release_1.1.rst``
   * - D0 run 1: spares, clock gate drive, zone stacks
     - before 661a6fb
     - placement, stopped on the grid check
     -
     -
     -
     -
     -
     -
     - ``d0.rst``
   * - D0 run 2: landing pads removed with their vias
     - before 661a6fb
     - tree hook, stopped on a spare buffer (ODB-0362)
     -
     -
     -
     -
     -
     -
     - ``d0.rst``
   * - D0 run 3: scan reorder skips ``dont_touch``
     - before 661a6fb
     - GDS
     - +33.9
     - 0
     - +8.1
     - 0
     - 224 router
     - 9,404 at the tree
     - ``d0.rst``
   * - D0 with A0's densities, one trial
     - before 661a6fb
     - global route
     - +26.3
     - 0
     - +5.3
     - 44
     -
     - 9,498
     - ``d0.rst``
   * - D0 run 4, the layout of record, whole sign-off with --record
     - 661a6fb
     - SIGNOFF PASS
     - +48.5
     - 0
     - +6.1
     - 0
     - 224 router, 0 deck
     - 9,461
     - ``d0.rst``
   * - D1 ECO attempts 1 and 2, script stops
     - before 25259e0
     - ECO stage
     -
     -
     -
     -
     -
     -
     - ``d1.rst``
   * - D1 ECO attempt 3
     - before 25259e0
     - GDS
     - +29.2 (flow)
     - 0
     - +3.8 (flow)
     -
     - 224 router
     - 9,461
     - ``d1.rst``
   * - D1 ECO attempt 4, whole sign-off with --record
     - 85deae2
     - SIGNOFF PASS, no cell added or moved
     - +48.5
     - 0
     - +6.2
     -
     - 224 router, 0 deck
     - 9,461
     - ``d1.rst``
   * - Whole sign-off of A0, ECO 1, B0, C0, D0 and D1 from a clean clone
     - 7e095fb
     - SIGNOFF PASS on all six, record checked
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2
     - 53, 98, 89, 0, 0, D0's
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461
     - ``signoff_7e095fb.txt``
   * - Release runs and hand-off views, same clone
     - 7e095fb
     - SIGNOFF PASS with --release on all six, views of A0, B0, C0 and D1 timed within 0.1 ps of sign-off
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2
     - 53, 98, 89, 0, 0, D0's
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461
     - ``release_1.2.rst``

   * - E0 floorplan 1, A0's pin scheme, zone 5.4 um from the rows
     - before 6598bd2
     - global route
     - +20.1 (tree)
     - 0
     - +6.3 (tree)
     - 5
     -
     -
     - ``e0.rst``
   * - E0 floorplan 2, notch pins and prediction buffers, zone 4.32 um
     - before 6598bd2
     - global route
     -
     -
     -
     - 4
     -
     -
     - ``e0.rst``
   * - E0 floorplan 3, partial blockage at the corner
     - before 6598bd2
     - GDS, whole sign-off
     - +46.2
     - 0
     - +1.1
     - 0
     - 224 router; lvs (wells) and ir (bump points) failed
     -
     - ``e0.rst``
   * - E0 after the blockage, bump and pin fixes
     - before eaf29d0
     - SIGNOFF PASS; spare reach 23.6 um on the placed layout
     - +49.4
     - 0
     - +8.2
     - 0
     - 224 router, 0 deck
     -
     - ``e0.rst``
   * - E0 layout of record, groups to 18 um, every third stack
     - eaf29d0
     - SIGNOFF PASS with --record
     - +40.7
     - 0
     - +8.9
     - 0 (also at 8 threads)
     - 224 router, 0 deck
     - 9,060
     - ``e0.rst``

   * - F0 floorplans 1 to 3: square box on the row grid, 12.96 um channels; least core area; square box at 50.7%
     - 819384e
     - global route
     -
     -
     -
     - 1 (run 2), 6 (run 3)
     -
     -
     - ``f0.rst``
   * - F0 floorplans 4 and 5: metadata stack at the right edge; pins between M5 tracks
     - 819384e
     - GDS
     -
     -
     -
     - 0, 0
     - 408 and 3 router markers besides the notch's 224
     -
     - ``f0.rst``
   * - F0 floorplan 6, T3 and T4 moved together
     - 819384e
     - whole sign-off
     - +42.7
     - 0
     - +5.9
     - 1
     - 224 router; ir failed (3.63% on VDD)
     - 4,959
     - ``f0.rst``
   * - F0 floorplan 7, channels held to 30% in global placement
     - a8de2de
     - GDS, sign-off's drop alone
     - +24.9 (final report)
     - 0
     -
     - 0 (also at 8 threads)
     - 224 router; drop 3.59% on VDD
     - 4,946
     - ``f0.rst``
   * - F0 layout of record, metadata M7 straps and 1.98 um M9 straps
     - 91ca4ea
     - SIGNOFF PASS with --record
     - +48.2
     - 0
     - +4.6
     - 0 (also at 8 threads)
     - 224 router, 0 deck
     - 4,948
     - ``f0.rst``
   * - F1 ECO attempt 1, the copy's D on the pointer flop's QN
     - 2bc39d3
     - routed, ECO stage
     - +29.1
     - 0
     - +0.7
     - F0's routing, 19 nets rerouted
     - 224 router
     - 4,948
     - ``f1.rst``
   * - F1 ECO attempt 2, a spare buffer on the pointer's QN, whole sign-off with --record
     - 2bc39d3
     - SIGNOFF PASS with --record
     - +48.1
     - 0
     - +4.6
     - F0's routing, 19 nets rerouted
     - 224 router, 0 deck
     - 4,948
     - ``f1.rst``

   * - Whole sign-off of A0, ECO 1, B0, C0, D0, D1 and E0 from a clean clone
     - 61790e8
     - SIGNOFF PASS on all seven, record checked
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5, +40.7
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2, +8.9
     - 53, 98, 89, 0, 0, D0's, 0
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461, 9,060
     - ``signoff_61790e8.txt``
   * - Release runs and hand-off views, same clone
     - 61790e8
     - SIGNOFF PASS with --release on all seven, views of A0, B0, C0, D1 and E0 equal to sign-off to the 0.1 ps
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5, +40.7
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2, +8.9
     - 53, 98, 89, 0, 0, D0's, 0
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461, 9,060
     - ``release_1.3.rst``
   * - Whole sign-off of A0, ECO 1, B0, C0, D0, D1, E0 and F0 from a clean clone
     - e0ddd24
     - SIGNOFF PASS on all eight, record checked
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5, +40.7, +48.2
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2, +8.9, +4.6
     - 53, 98, 89, 0, 0, D0's, 0, 0
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461, 9,060, 4,948
     - ``signoff_e0ddd24.txt``
   * - Release runs and hand-off views, same clone
     - e0ddd24
     - SIGNOFF PASS with --release on all eight, views of A0, B0, C0, D1, E0 and F0 equal to sign-off to the 0.1 ps
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5, +40.7, +48.2
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2, +8.9, +4.6
     - 53, 98, 89, 0, 0, D0's, 0, 0
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461, 9,060, 4,948
     - ``release_1.4.rst``
   * - Whole sign-off of A0, ECO 1, B0, C0, D0, D1, E0, F0 and F1 from a clean clone
     - 9bb3e4f
     - SIGNOFF PASS on all nine, record checked; 88 of 89 project checks (F1's floorplan check failed on its macro count, passed at 38e4fc0)
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5, +40.7, +48.2, +48.1
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2, +8.9, +4.6, +4.6
     - 53, 98, 89, 0, 0, D0's, 0, 0, F0's
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461, 9,060, 4,948, 4,948
     - ``signoff_9bb3e4f.txt``
   * - Release runs and hand-off views, same clone
     - 9bb3e4f, from the second release run on 38e4fc0
     - SIGNOFF PASS with --release on A0, ECO 1, B0 and C0, the rest not finished; views of A0, B0, C0, D1, E0, F0 and F1 equal to sign-off to the 0.1 ps
     - +22.5, +45.5, +27.0, +68.9
     - 0
     - +6.1, +6.1, +5.9, +8.4
     - 53, 98, 89, 0
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236
     - ``release_1.5.rst``
   * - Whole sign-off of A0, ECO 1, B0, C0, D0, D1, E0, F0 and F1 from a clean clone
     - 621483e
     - SIGNOFF PASS on all nine, record checked; 89 of 89 project checks; final DEFs equal to 9bb3e4f's
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5, +40.7, +48.2, +48.1
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2, +8.9, +4.6, +4.6
     - 53, 98, 89, 0, 0, D0's, 0, 0, F0's
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461, 9,060, 4,948, 4,948
     - ``signoff_621483e.txt``
   * - Release runs and hand-off views, same clone
     - 621483e
     - SIGNOFF PASS with --release on all nine; views of A0, B0, C0, D1, E0, F0 and F1 equal to sign-off to the 0.1 ps, with the spare lists of D1, E0, F0 and F1
     - +22.5, +45.5, +27.0, +68.9, +48.5, +48.5, +40.7, +48.2, +48.1
     - 0
     - +6.1, +6.1, +5.9, +8.4, +6.1, +6.2, +8.9, +4.6, +4.6
     - 53, 98, 89, 0, 0, D0's, 0, 0, F0's
     - 0 router, 0 deck
     - 9,300, 9,314, 9,318, 9,236, 9,461, 9,461, 9,060, 4,948, 4,948
     - ``release_1.5.rst``
   * - E0 with the port fixes, E0's settings
     - 433ba1f
     - global route
     - +18.5 (tree)
     - 0
     - +5.7 (tree)
     - 19
     -
     -
     - ``port_fixes.rst``
   * - E0 with the port fixes, entry gates at the zone's left edge
     - 433ba1f
     - global route
     - +13.1 (tree)
     - 0
     - +6.3 (tree)
     - 2
     -
     -
     - ``port_fixes.rst``
   * - E0 with the port fixes, channels held to 30%
     - 433ba1f
     - global route
     - +10.0 (tree)
     - 0
     - +7.0 (tree)
     - 3
     -
     -
     - ``port_fixes.rst``
   * - E0 with the port fixes, every fourth zone stack (dropped)
     - 433ba1f
     - global route
     - +10.6 (tree)
     - 0
     - +6.8 (tree)
     - 6
     -
     -
     - ``port_fixes.rst``
   * - E0 with the port fixes, 16 um corner hold, layout of record
     - 433ba1f
     - SIGNOFF PASS with --record
     - +51.3
     - 0
     - +7.9
     - 1 (also at 8 threads)
     - 224 router, 0 deck
     - 9,056
     - ``signoff_5c7ff28.txt``
   * - F1 ECO with the port fixes, spare TIEHIs for the constants
     - 1c95d0b
     - GDS; frozen check counted 2 cells added
     -
     -
     -
     - F0's routing
     -
     -
     - ``port_fixes.rst``
   * - F1 ECO with the port fixes, tie-low nets and own inputs, layout of record
     - 1c95d0b
     - SIGNOFF PASS with --record
     - +46.1
     - 0
     - +4.6
     - F0's routing, 36 nets rerouted
     - 224 router, 0 deck
     - 4,948
     - ``signoff_5c7ff28.txt``
   * - E0 and F1 with the port fixes, their make signoff targets in a clean clone
     - 485c630
     - SIGNOFF PASS on both, record checked; 26 of 26 checks; final DEFs equal to 5c7ff28's
     - +51.3, +46.1
     - 0
     - +7.9, +4.6
     - 1, F0's
     - 224 router, 0 deck
     - 9,056, 4,948
     - ``signoff_485c630.txt``
   * - E0 with the port mends, first form of the hand's search
     - 97d3abe
     - floorplan; the L starts at 52.1%, over 51% by more than a point
     -
     -
     -
     -
     -
     -
     - ``port_mends.rst``
   * - E0 with the port mends, Brent-Kung trees and a decoded hand
     - 18b6088
     - global route
     - +30.7 (tree)
     - 0
     - +5.8 (tree)
     - 3
     -
     -
     - ``port_mends.rst``
   * - E0 with the port mends, every fourth zone stack, layout of record
     - 6b5a98e
     - SIGNOFF PASS with --record
     - +36.8
     - 0
     - +8.3
     - 0
     - 224 router, 0 deck
     - 9,512
     - ``signoff_fa322bb.txt``
   * - F1 from synthesis on F0's die, first form of the hand's search
     - 97d3abe
     - GDS
     - +31.4
     - 0
     - +7.7
     - 0
     - 224 router
     -
     - ``port_mends.rst``
   * - F1 from synthesis on F0's die, F0's settings with E0's every fourth zone stack
     - 18b6088
     - global route
     - +25.3 (tree)
     - 0
     - +7.2 (tree)
     - 1
     -
     -
     - ``port_mends.rst``
   * - F1 from synthesis on F0's die, channels held to 25%, layout of record
     - fa322bb
     - SIGNOFF PASS with --record
     - +39.5
     - 0
     - +7.1
     - 0
     - 224 router, 0 deck
     - 5,180
     - ``signoff_fa322bb.txt``

The router's 224 markers at the notch (a short and an end-of-line marker at
each pin on the notch's edges) are its own, and sign-off's routing check
finds none. Sign-off reported 72.2 mW at TT on the workload and a drop of
9.26% (VDD) and 10.54% (VSS). The second whole run, on the same layout after
the testbench of d139b25, failed drc and ir alone, and wrote
``runs/signoff.csv``.

The first whole sign-off on the frozen RTL failed two checks. ``port_buffers``
found ``rst_n`` wired straight to the first stage of the core reset
synchronizer beside a slew buffer, which the repair after the clock tree had
put there, and ``record`` found the figures of the earlier RTL in
``runs/signoff.csv`` (setup +22.5 against +56.3 ps, 8 exceptions against 7,
the new ECO 1 bound). A buffer now goes between every input port and any such
load after global routing (47a830f), and the next run renewed the record.
Both runs report their worst setup slack on the 620 ps bound of the ECO 1
provisions, not on a clock path.
