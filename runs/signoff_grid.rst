=====================================================
First whole sign-off: drop and grid vias
=====================================================

The routed layout of b45a8f8 (flow of 83dab27) went through the whole
sign-off (``make signoff``). Timing, clocks, electrical, routing, LVS,
equivalence, crossings and structure passed. The grid failed two checks::

  FAIL  drc  fail rule/M7.W.2: 10 of 'Max. horizontal width of M7 : 640nm' at (55.26, 28.68) in btb ...
             fail rule/V6.S.1-2-3: 60 of 'Min. spacing between V6 : 45nm' at (55.42, 35.27) in btb ...
  FAIL  ir   fail drop/VDD: 9.2644 % (at most 3), 64.9 mV at u_meta.u_ram_hi (31.584, 27.984)
             fail drop/VSS: 10.544 % (at most 3), 73.8 mV at u_table_t4_w1.u_ram (155.807, 22.944)

The bench failures of that run came from testbench edits in the work tree,
which were committed as d139b25, and record failed because no row had been
recorded yet. A second whole run on the same layout, with ``--record``,
failed drc and ir alone (``signoff_b45a8f8.txt``), and the project's own
checks on the final layout passed: floorplan (50.0% of the L), threshold
voltage (0.9% SLVT), the reset check, the scan shift through all eight
chains and its failing case, and the bench figures (100% lookup rate,
2 cycles).

Drop
====

Total power was 72.2 mW at TT on the workload, 37 mW of it in the SRAMs
(2.67 mW each table way, 5.19 mW each metadata half, the locked 2.5 and
1.2 mW included). The drop is bimodal by macro: an SRAM with a bump over one
of its own M9 straps of a net sees 5 to 12 mV on that net, and one without
sees 45 to 75 mV. The M9 straps run 7.2 um apart for each net, and current
crosses between them only on the M8 straps, 0.08 um wide every 10.8 um,
which cannot be wider without covering the rail stacks of the other net.
Standard cells stay under 48 mV.

The drop analysis was repeated outside the run on the same database, with
sign-off's own script and other sources, and on trial grids:

.. list-table::
   :header-rows: 1

   * - Grid
     - Bumps
     - VDD (%)
     - VSS (%)
   * - as built
     - 16 um pads on a 25 um checkerboard (configured)
     - 9.26
     - 10.54
   * - as built
     - the same, 24 um checkerboard from the die edge
     - 8.12
     - 9.02
   * - as built
     - 8 um pads on a 12.5 um checkerboard
     - 8.28
     - 6.54
   * - as built
     - a source on every M9 strap every 25 um (bound)
     - 8.14
     - 3.79
   * - M9 straps 2.4 um wide
     - configured
     - 10.14
     - 11.85
   * - M8 straps every 1.08 um
     - configured
     - 21.89
     - 21.49
   * - macro stacks of 2 x 2 cuts (DRC fix)
     - configured
     - 14.55
     - 21.68

Wider M9 straps did not help, a denser M8 cut the upper row's SRAMs off
from their stacks, and every bump plan leaves some SRAM without a bump of
its own. The metadata halves stay near 20 mV even with a source on every
strap.

Grid vias
=========

Both DRC rules fail in the macro grid's stacks from the M6 straps to M9: each
V6 array is 3 x 3 cuts at 114 nm, and its M7 pad spans 0.93 um of the 1.2 um
M9 strap. The window check samples 36 windows, so every such stack carries
the fault. Limiting the arrays to 2 x 2 cuts at 130 nm removes both, but
raises the drop to 14.6% and 21.7%. Single cuts on M7 at 322 nm left
60 markers of M7.W.5 (pads 32 nm tall) and 20 of V6.S.1-2-3.

Open
====

Both checks stand in ``signoff/pending``. The grid needs M7 straps under the
M9 straps over each SRAM, so that the stacks land on a strap instead of a
pad, and a lateral M8 layer that the rail stacks do not block. Neither was
tried here.

=====================================================
Grid with M7 straps and a wide M8
=====================================================

The layout was rebuilt from synthesis to GDS with the grid of
``flow/pdn.tcl`` below, and judged with ``signoff run --only
ir,drc,routing,slack,placement,grid``. Every other check was left out, and
the whole sign-off has not been run on this layout.

Cause
=====

Two faults in the old grid made the drop. The rail stacks ran from M2 to M9,
so M8 could only hold 0.08 um straps between them, and an M9 strap without a
bump of its own fed its SRAM over those. The metadata register files draw
5.19 mW each on about a quarter of a table way's area, and their macro grid
gave the current only a few M4 to M5 vias near the macro's centre, where the
drop analysis takes it in. The DRC markers came from the M6 to M9 stacks of
the macro grid, whose M7 pads were wider than M7 allows.

Fix
===

- Every M9 strap has an M7 strap of 0.544 um of its own net centred under it,
  across the whole core and over the macros. The rail stacks end on M7.
- M8 holds straps of 1.6 um every 5.4 um for each net, joined to M7 and M9.
- Both macro grids drop from M6 to the M7 straps, with V6 cuts 0.34 by 0.08 um
  apart.
- The register files get their own macro grid, with M5 straps of 0.216 um
  every 1.08 um and M6 straps every 2.16 um.

A first run had the new core grid and the old macro grid for the register
files. The table ways fell to 5 to 9 mV, and the register files were left at
the top::

  fail drop/VDD: 3.1376 % (at most 3), 22 mV at u_meta.u_ram_lo (25.504, 27.984)
  fail drop/VSS: 3.507 % (at most 3), 24.5 mV at u_meta.u_ram_hi (31.584, 27.216)

With the register file grid, both rails pass::

  drop/VDD 1.3411 % (at most 3), 9.39 mV at u_table_t0_w0.u_ram (6.625, 139.008)
  drop/VSS 1.6553 % (at most 3), 11.6 mV at u_meta.u_ram_hi (31.584, 27.216)

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - New core grid
     - New core and register file grids
   * - Drop VDD (%)
     - 9.26
     - 3.14
     - 1.34
   * - Drop VSS (%)
     - 10.54
     - 3.51
     - 1.66
   * - DRC markers beyond stock
     - 70
     - 0
     - 0
   * - Router violations (sign-off)
     - 0
     - 0
     - 0
   * - Setup slack (ps)
     - +56.3
     - +79.9
     - +67.8
   * - Hold slack (ps)
     - +0.07
     - +6.1
     - +6.3
   * - Global route overflow (tracks)
     - 33
     - 46
     - 49

The M7 straps take tracks from the top signal layer, so global routing ends
with 49 edges one track over the reserve, against 33 before. Detailed
routing still closes with only the 224 notch markers of the router, and
sign-off's routing check finds none.

Unchecked
=========

The deck ran on 58 of the die's 289 windows, and a second draw of 58
(``--seed 7``) found no marker beyond stock either. LVS, power, clocks,
electrical and the bench were not run on this layout. A rebuild from the
committed scripts gave the same final DEF as the judged layout.
