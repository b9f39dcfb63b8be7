====
Runs
====

Every run is at 8 threads. WNS, TNS and hold are the flow's own figures at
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
