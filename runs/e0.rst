=======================================
Revision E0 in the smaller L
=======================================

E0 is D1's function, with ``CTRL.ALT_DISABLE`` in a copy of the RTL, built
afresh from synthesis under the ``e0`` flow variant with D0's spare-cell plan,
at speed grade C0's clock and port budgets, in an L whose bounding box is at
most 23,680 um2 (Appenzell-BTB design specification, Revision E0). Every run
below is at E0's pinned 4 threads unless it says otherwise. The layout of
record is commit 319fa49's build.

Floorplans
==========

Every attempt has the same outline, sized by ``flow/outline.tcl`` from the
box goal and the macro rows: 156.82 x 149.04 um (23,372 um2), notch 22.3% of
the box. They differ at the notch corner and in the region table zone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Figure that decided
   * - 1
     - A0's pin scheme (notch pins 4 um from the corner on M4 and M5), zone
       5.4 um from the table rows (5,552 um2, 54% of it cells)
     - 5 edges over the reserve: 3 in the zone's lower band at supply stack
       columns (x 119.7 to 127.7, y 58.7 to 65.0, capacity 12 to 18), 2 in
       the margin just right of the inside corner (x 90.6 to 91.8, y 69.5
       to 70.1)
   * - 2
     - Notch pins 10 um from the corner, on two layers each edge; prediction
       output buffers under their pins; zone 4.32 um from the rows (5,808
       um2, 51.9%)
     - 4 edges: 2 in the lower band (capacity 21), 2 in the gcell at the
       inside corner itself (x 89.5 to 90.1, y 70.1 to 71.3)
   * - 3
     - A partial blockage at 50% within 8 um of the inside corner during
       global placement
     - 0 edges. A variant that also kept every third stack in the zone gave
       0 as well, with more rerouting after repair.

The congestion reports (``congestion.rpt``) gave each edge over the reserve
with its nets. Run 1, then run 2::

  capacity:18 usage:19  bbox = (119.7000, 58.7100) - (120.2700, 59.2800)
  capacity:12 usage:13  bbox = (127.1100, 59.8500) - (127.6800, 60.4200)
  capacity:15 usage:16  bbox = (119.7000, 64.4100) - (120.2700, 64.9800)
  capacity:28 usage:28  bbox = (90.6300, 69.5400) - (91.2000, 70.1100)
  capacity:28 usage:29  bbox = (91.2000, 69.5400) - (91.7700, 70.1100)

  capacity:21 usage:22  bbox = (119.7000, 60.4200) - (120.2700, 60.9900)
  capacity:21 usage:22  bbox = (112.8600, 62.1300) - (113.4300, 62.7000)
  capacity:28 usage:29  bbox = (89.4900, 70.1100) - (90.0600, 70.6800)
  capacity:27 usage:28  bbox = (89.4900, 70.6800) - (90.0600, 71.2500)

The nets at the corner were these. In
run 1 they were ``pred_target`` bits and their drivers: the prediction output
buffers and the last AND-OR gates stood in the zone's block above the corner
(``output270`` at 62.7, 85.3 um for ``pred_target[25]``), so every wire to
the notch's horizontal edge turned the corner in the 2.16 um margin strip
under it. In run 2 the buffers stood under their pins, and the corner held
the repeaters of the region table's broadcast nets, placed at the centre of
the L-shaped zone, which is the corner, with wires from the upper block
(69, 70 um) to the lower band (119, 60 um). The blockage spread those
repeaters.

Sign-off of run 3 found three faults, each fixed at its cause:

- LVS: 15 n-wells with no tap at x 87.16 um, y 62 to 69 um. The blockage was
  made at the floorplan, so the taps and the fill left its rows out. It is
  now made after the taps and taken away before detailed placement
  (``flow/corner.tcl``, ``flow/port_places.tcl``).
- IR drop: A0's bump points lie outside E0's die. E0 has its own plan, the
  same checkerboard 4 um lower so that the top row and the row under the
  notch fit (``signoff/btb_e0_bumps.toml``, ``make e0-bumps``).
- The floorplan check found the M6 and M7 notch pins 7 nm short of the die
  edge, since their shapes are 70 nm long, not 84. ``flow/pins.tcl`` now
  takes the half length of each layer.

The rebuild then passed sign-off (setup +49.4 ps, hold +8.2 ps, drop 2.06%),
but its placed layout left cells 23.6 um from every spare group, at the top
of the zone's lower band right of the corner. The layout of record inserts
the groups to 18 um (49 groups, 694 cells, 97.0 um2). That brought back one
edge over the reserve, at a stack column of the lower band (112.3, 57.0 um,
capacity 20), and the zone now keeps every third rail stack, which feeds each
rail every 21.6 um. Its whole sign-off gives 1.68% and 2.06% of drop.

Global routing of the layout of record leaves no edge over the reserve at
4 threads. The same flow at 8 threads gives the same global placement and
global routing databases bit for bit, with no edge over the reserve. D0's
flow at 8 threads also repeats its 4-thread global routing bit for bit.

E0 against D0
=============

Figures of the layouts of record: whole sign-off for timing, skew, drop and
power, the flow's logs for the outline and zone, ``make zone-gcells`` on the
global-routed databases, and the floorplan check for utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - D0
     - E0
   * - Bounding box
     - 162.43 x 162.00 um, 26,314 um2
     - 156.82 x 149.04 um, 23,372 um2
   * - Notch
     - 23.4% of the box
     - 22.3% of the box
   * - Core area of the L
     - 18,773 um2
     - 16,862 um2
   * - Utilization of the L, at the floorplan and routed
     - 46.0%, 50.4%
     - 51.2%, 56.0%
   * - Region table zone, area and share of it in cells
     - 6,862 um2, 43.9%
     - 5,808 um2, 51.9%
   * - Zone's worst gcell use of its open M4+M6 tracks
     - 133% (20 of 15)
     - 136% (19 of 14)
   * - Edges over the reserve, 4 and 8 threads
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF
     - +48.5 ps, +6.1 ps
     - +40.7 ps, +8.9 ps
   * - Port-register skew, mean insertion at SS
     - 27.0 ps, 219.6 ps
     - 27.3 ps, 215.1 ps
   * - Static drop, VDD and VSS
     - 1.54%, 1.88%
     - 1.68%, 2.06%
   * - Power at TT on the workload
     - 82.8 mW
     - 82.5 mW
   * - Synthesized cells, standard cells routed
     - 26,769, 33,086
     - 26,644, 32,679
   * - Spare cells
     - 540 in 38 groups, 75.5 um2
     - 694 in 49 groups, 97.0 um2
   * - SLVT share
     - 7.6%
     - 3.8%

The zone is 15% smaller than D0's. At a 22% notch the strip between the
table rows is all that the fence can take (the lower band 20.5 um high, the
block above the corner 31.3 um), so not all of the area came out of the arms
and channels. The corner measures and the stack spacing, not a larger zone,
give the zero at global routing.

Notch corner
============

``make zone-gcells`` counts the tracks within 10 um of the inside corner in
x and y, less those that supply shapes take, against the router's use.

.. list-table::
   :header-rows: 1

   * - Global-routed database
     - Gcells
     - M7 tracks, taken by M7 straps
     - Horizontal tracks taken by stacks (M4, M6)
     - Vertical tracks taken by stacks (M3, M5)
     - Use of capacity, gcells over
   * - D0
     - 936
     - 8,319, 1,265
     - 151, 197
     - 350, 368
     - 44,875 of 67,568, 0
   * - E0
     - 919
     - 8,133, 1,460
     - 111, 141
     - 255, 264
     - 44,764 of 66,333, 0

The M7 straps stay. The rails run on M1 and M2 and the M8 straps run the
same way, so the M7 straps are the only layer that crosses the rails between
them, and every rail stack lands on one. Without them the rails would need
straps on M3 or M5, which cost the lower layers more. At the corner they take
18% of M7's tracks, and no corner gcell is used beyond its capacity. The
zone's stacks take about a quarter fewer tracks at the corner than D0's.

S3a
===

The zone lies beside the corner and the prediction pins lie along the
notch's horizontal edge, so S3a's wires are longer than in D0.

.. list-table::
   :header-rows: 1

   * - S3a worst setup slack
     - D0 (D1 for routed)
     - E0
   * - Placed, ideal clocks, before the tree (``3_placed_setup_slow_ends.rpt``)
     - -18.8 ps
     - -76.1 ps
   * - Routed, on the hand-off views at SS (``make stage-slack-d1``, ``stage-slack-e0``)
     - +64.5 ps
     - +81.9 ps

At placement the worst path runs from ``u_select.s3_pointer_select_q[111]``
through the AND-OR to a NAND2x1 that drives 20 fF of wire to the output
buffer under ``pred_target[42]``. The tree hook's repair sizes that driver,
and the routed stage keeps +81.9 ps against its 500.5 ps budget, where D1 on
D0's layout keeps +64.5 ps.

Worst paths at sign-off
=======================

``make stage-slack-e0`` times the hand-off views of the layout of record,
whose slacks equal sign-off's to 0.1 ps, one mode and corner a session.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Start
     - End
     - Stage
   * - func, setup at SS
     - +40.7 ps
     - ``lkp_restart_qtag[0]``
     - ``u_lookup_ctrl.tail_q[0]``
     - S1, restart tag to the queue tail
   * - func, hold at FF
     - +8.9 ps
     - ``spare_g07_flop_1/QN``
     - ``u_write_queue.word_q[10][6]`` (SI)
     - scan link into the write queue
   * - shift, setup at SS
     - +5,020.9 ps
     - ``apb_psel``
     - ``u_apb.request_wdata[5]``
     - APB input on the 10 ns shift clock
   * - shift, hold at FF
     - +8.9 ps
     - ``spare_g07_flop_1/QN``
     - ``u_write_queue.word_q[10][6]`` (SI)
     - scan link into the write queue
   * - S3a, setup at SS
     - +81.9 ps
     - ``u_select.s3_pointer_select_q[32]``
     - ``pred_target[21]``
     - S3a
   * - Table write enable, setup at SS
     - +146.8 ps
     - ``lkp_valid``
     - ``u_table_t0_w0.u_ram/we_in``
     - S1, write slot select

Checks
======

The whole sign-off of the layout of record, with ``--record``, passed::

  SIGNOFF PASS btb_e0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the final layout passed: the floorplan check with
E0's figures (box, notch share and corner, edges, A0's pin order, 51% start,
channels), utilization 56.0%, SLVT 3.8%, four-state reset, scan shift of 256
bits through the eight chains (919 flops on each of chains 0 to 6, 70 on
chain 7), bench and port figures
(port-register skew 27.3 ps), and the spare rules with the reach on the
placed (worst 17.5 um) and final (17.6 um) layouts. The equivalence checker
proves E0's synthesized, placed and final netlists equal to its RTL, spares
present. The floorplan check's failing cases (rectangle, notch at the top
left, box too large, notch of 10%, a pin on the wrong edge, two pins
swapped, a zone over a channel's mouth, a missing order reference) all fail
as they should. The bench, coverage (100% of lines and branches) and
mutants (30 of 30 and 20 of 20, and 28 of 30 by the design's own bench
alone, which is what a release counts) are as for D1.

Not run: E0's 8-thread flow past global routing, and a whole sign-off of the
8-thread run.
