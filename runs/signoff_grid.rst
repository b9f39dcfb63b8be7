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
