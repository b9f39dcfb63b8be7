==============================
Revision D0 with spare cells
==============================

D0 is speed grade C0's RTL built afresh from synthesis under the ``d0`` flow
variant, with spare cells in its base layers (Appenzell-BTB design
specification, Spare cells). It keeps C0's floorplan and placement settings
and adds three things under its own variant: the spare groups after global
placement, the clock gate drive in the clock tree hook, and the thinner supply
stacks over the region table zone. Every run below is at 4 threads.

Runs to a layout
================

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - Spares (35 groups), clock gate drive, zone stacks
     - Placement stopped on the grid check (PSM-0069): the stacks' M3 to M6
       landing pads were left behind without their vias, 1,832 pieces on VDD.
       The pads now go with their vias.
   * - 2
     - Pads removed with their vias
     - The clock tree hook stopped on ODB-0362: the scan reorder removed
       buffers with no load, and a spare buffer is one. It now skips
       ``dont_touch`` cells.
   * - 3
     - Reorder skips ``dont_touch``
     - GDS. Global routing with no edge over the reserve, routed setup
       +33.9 ps in the flow, port-register skew 23.2 ps in sign-off's timing
       group, every layout and timing check passed but power and drop, whose
       activity run could not build the region-search bench on the netlist.
   * - 4
     - Spare names ``spare_GROUP_ROLE_N``, groups at 12 named cells a tile
       (38 groups, with one at lookup control)
     - The layout of record, below.

The same placement settings with A0's densities (zone 0.60, target 0.60, no
padding, A0's row halo) were tried once with D0's grid and spares. Global
routing left 44 edges over the reserve, where C0's first run with A0's
settings had 192. All lay at x 84 to 91 um and y 65 to 75 um, the corner of
the notch, whose edge and 57 pins cut the gcells there to 14 to 20 tracks, and
none at a stack column. D0 keeps C0's settings for that corner.

.. list-table:: The layout of record, by stage (flow figures, 4 threads)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Over the reserve
   * - Placement
     - -18.8
     -
     -
   * - Clock trees and repair
     - +29.7
     - +7.8
     -
   * - Global routing
     - +29.9
     -
     - 0
   * - Detailed routing and final report
     - +31.6
     -
     - 224 router markers, all at the notch as in C0

Clock gate drive
================

The hook gave 162 drive steps to clock gates and their copies, and the worst
output edge at the slow corner is 49.9 ps. D0's whole sign-off gives a
port-register skew of 27.0 ps at SS against the 46.9 ps bar (C0's first
sign-off had 52.4 ps, and run 3 gave 23.2 ps), so D0 has no routed ECO stage.

Sign-off
========

The whole sign-off of the layout of record, with ``--record``, passed
(28 checks, record written)::

  SIGNOFF PASS btb_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - D0
     - C0 at release 1.1
   * - Setup at SS, hold at FF
     - +48.5 ps, +6.1 ps
     - +68.9 ps, +8.4 ps
   * - Port-register skew at SS
     - 27.0 ps
     - 37.8 ps, after its routed ECO
   * - Static drop, VDD and VSS
     - 1.54%, 1.88%
     - 1.54%, 1.88%
   * - Power at TT on the workload
     - 82.8 mW
     - 82.4 mW
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Utilization of the L, SLVT share
     - 50.4%, 7.6%
     - 49.8%, 16.5%

The project's checks on the final layout passed: the floorplan with A0's
pins and outline, the SLVT share, four-state reset, scan shift through all
eight chains (915 or 916 flops on ``clk``, 69 on ``pclk``), the bench and
port figures, and the spare rules on the placed and final layouts with
their five failing cases. The equivalence checker proves D0's synthesized,
placed and final netlists equal to its RTL, spares present.

Supply stacks and routing room in the zone
==========================================

``make zone-gcells`` counts, for each gcell of the zone, the M4 and M6 tracks
that no supply shape blocks, against the router's use. C0 is the database
before, D0's the one after.

.. list-table::
   :header-rows: 1

   * - Global routing database
     - Open M4+M6 tracks per gcell, mean (least)
     - In stack columns, mean
     - Worst gcell use of its open tracks
     - Gcells used beyond their open tracks
   * - C0
     - 19.80 (14)
     - 16.32
     - 140% (21 of 15)
     - 2,015
   * - D0
     - 20.30 (14)
     - 18.56
     - 133% (20 of 15)
     - 768

The stacks now take 0.49 tracks a gcell where they took 0.99, and 2.2 in a
stack column where they took 4.5. The least stays at 14 in gcells that keep
a stack. D0's placement differs from C0's (spares and a new synthesis run),
so the use columns mix both changes, while the open tracks follow the grid
alone. This count is not the router's overflow, which also derates each
layer.

Budget for D1
=============

D1's ECO stage times this database before it edits anything, on parasitics
extracted from the routed wires. These figures are the budget of D1's
change (``d1_eco_paths.rpt``, Appenzell-BTB design specification,
Metal-only ECO).

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack (ps)
   * - ``u_update.use_alternate_q[3]`` through its select-side loads
     - SS, setup
     - +360.1
   * - ``apb_pwdata[2]`` to ``CTRL`` bit 2 (``u_apb.region_block_q``)
     - FF, hold
     - +14.6

``apb_pwdata[3]`` reaches only the core request register in D0, so bit 2's
path, which D1's new register repeats, stands for the ``apb_pwdata`` to
``CTRL`` path.
