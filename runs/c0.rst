=================================
Speed grade C0 at 937.5 ps
=================================

C0 is revision B0's RTL, unchanged, built afresh from synthesis to GDS at a
core clock of 937.5 ps under the ``c0`` flow variant, then mended by a routed
ECO stage under ``c0_eco`` (Appenzell-BTB design specification, Timing budget,
Speed grade C0). Every run below is at 4 threads on the RTL of B0 at release
1.0. Setup in the flow columns is the flow's own figure at the slow corner,
hold its worst over both corners.

First run, A0's settings
========================

Synthesis at 937.5 ps gave 26,781 cells (6,404 registers) and estimated the
clock met with 2 ps to spare. With A0's floorplan and placement settings the
first run met timing at every stage. The paths that B0's budget showed short
(update decision, S2, update search) were rebuilt by synthesis for the
shorter clock, with SLVT cells where they gained, so no RTL restructuring was
needed and none was made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Over the reserve
   * - Placement
     - +12.3
     -
     -
   * - Clock trees and repair
     - +26.2
     - +5.9
     -
   * - Global routing
     - +27.1
     -
     - 192 edges

The 192 edges were all horizontal, in the region table's zone at x 60 to 100
um and y 50 to 100 um, one to three tracks over in gcells whose capacity the
supply via stacks under the M7 and M9 straps cut from 28 to 13 to 20 tracks.
Detailed routing was not started.

Global routing overflow
=======================

Each change below was judged at global routing. The count moved by tens of
edges between placements that differ little, so one run judges a change only
roughly, and the settings kept are those that cut the count where the reports
showed it.

.. list-table::
   :header-rows: 1

   * - Change over the first run
     - Placed (ps)
     - Global route (ps)
     - Edges over
     - Where
   * - Zone at 0.42 of the region cells' density, spanning the lower arm
     - +12.1
     - +23.2
     - 12
     - zone, x 44 to 73 um
   * - and target density 0.55
     - -8.0
     - +31.3
     - 11
     - the columns under the straps at x 48 and 73 um
   * - and 100 global routing rounds in place of 30
     - -8.0
     - +31.3
     - 11
     - the same, no gain
   * - and one site of padding each side in global placement
     - -38.0
     - +25.7
     - 2
     - the strip above the lower table row, x 80 um
   * - and rows 2.16 um clear of each macro's top and bottom
     - -10.6
     - +36.8
     - 0
     -

Runs that lost and were dropped: a zone at 0.50 (377 edges), target density
0.50 (65) and 0.45 (68), padding with A0's density (169), padding kept in
detailed placement (4), padding of two sites (1 edge, but placement 101 ps
short before the tree), a wider row halo at the macros' pin edges (9 and 12)
and a wider gap between the zone and the lower row (115). With padding, the
router reached no overflow only after its 85th round, so the 100 rounds
stay.

Final run
=========

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Over the reserve
     - Router markers
   * - Placement
     - -10.6
     -
     -
     -
   * - Clock trees and repair
     - +41.5
     - +8.2
     -
     -
   * - Global routing
     - +36.8
     -
     - 0
     -
   * - Detailed routing and final report
     - +62.3
     -
     -
     - 224, all at the notch

Placed timing, with scan, clock gates, OCV and uncertainty in, is 10.6 ps
short, 1.1% of the period. The floorplan check passes on the final layout
with A0's outline and all 272 pins as in A0, 49.8% utilization of the L, and
eight chains. SLVT cells are 16.5% of the standard cells.

Router markers at the notch
===========================

The router leaves 224 markers, a short and an end-of-line marker for each of
the 112 pins on the notch's two edges: 57 pins on M4 along the vertical edge
(x 91.152 um) and 55 on M5 along the horizontal edge (y 75.6 um). Every
marker names the pin's net and an obstruction with no owner, and lies on the
die's edge: the shorts are 2 nm wide across the edge line, and the
end-of-line markers have no width at all. The DEF holds no blockage, and the
GDS holds no shape inside the notch on any layer but the L-shaped boundary
polygon on 235/0, which only touches it (a count with KLayout over the
notch's box, x > 91.152 um and y > 75.6 um). The router takes the area
outside a rectilinear die for an obstruction, and each pin's shape ends on
the die's edge, as every pin of the block does. The router's own summary of
the run says the same of these 224 and that no wire can mend them (tools
notes). They are not shape errors: sign-off's DRC reads the GDS and is clean,
and its routing check finds none. The pins stay, since they must equal A0's.

Sign-off and the routed ECO
===========================

The whole sign-off of the final layout of the ``c0`` variant passed 27
checks and failed two: ``record``, since C0 had no recorded figures yet, and
``clocks``::

  port_skew/func/SS/core_clk: 0.052409 ns (at most 0.046875),
  u_region.g_entry[116].base_q[25]$_SDFF_PP0_/CLK at 0.2777, mean 0.2253;
  6 of 5076 port registers over

The six registers are base bits of region entry 116, behind the tree's
second copy of the entry's clock gate. That copy is the smallest gate cell
and drives its two buffers with a 108 ps edge at SS, so its registers are
clocked 52 ps after the mean. The routed ECO stage (``flow/c0_eco.tcl``,
``make c0-eco``) gives the next drive strength to every clock gate whose
registers arrive more than 40 ps after the mean at the slow corner, moves
only those gates, routes their nets again and fills.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Latest register after the mean (ps)
   * - Routed ``c0``, flow's timing
     - +60.5
     - +8.7
     - +50.5
   * - Two gates swapped, routed again
     - +60.5
     - +8.7
     - +37.9

The gates of entries 116 and 60 were swapped. Sign-off's clocks check then
reads 37.8 ps of port skew against the 46.9 ps bar, with setup +68.9 ps at
SS and hold +8.4 ps at FF (``--only slack,electrical,clocks``).

Whole sign-off
==============

The whole sign-off of the ECO's final layout, run with ``--record`` to
write C0's rows of ``runs/signoff.csv``, gave SIGNOFF PASS with 28 checks
passed (``runs/signoff_c0_d3ffe1b.txt``). The record itself is compared only
by the next whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - C0
     - Limit
   * - Setup at SS, both modes
     - +68.9 ps
     - 937.5 ps, slack >= 0
   * - Hold at FF, both modes
     - +8.4 ps
     - slack >= 0
   * - Skew at port registers at SS, clock slew at TT
     - 37.8 ps, 32.7 ps
     - 46.9 ps, 60 ps
   * - Mean insertion delay of ``core_clk``, SS, TT, FF
     - 225.3, 164.2, 130.0 ps
     -
   * - Static drop, VDD and VSS
     - 1.54%, 1.88% at 82.4 mW (TT, workload)
     - 3%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 85%, 70%
   * - Coverage, lines and branches
     - 100%, 100%
     - 90%
   * - Cells synthesized, placed
     - 26,769, 32,119
     - 1.5 x 54,000

The project's checks on the final layout pass: the floorplan check with
A0's pins and outline, the SLVT share (16.5%), the four-state reset
simulation on C0's RTL, the scan shift through all eight chains (905 flops
on each of chains 0 to 6 and 65 on chain 7), and the equivalence checker
proves the synthesized, placed and final netlists equal to C0's RTL, which is
B0's (``make c0-synth-equivalence``, ``c0-place-equivalence``,
``c0-equivalence``).

Not checked here: the flow's own timing uses its estimated corners, and only
sign-off's figures count for closure.
