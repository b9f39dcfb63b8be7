===========================
Appenzell-BTB integration
===========================

``btb`` is one flat hard block with twelve SRAM macros inside. The core
integrates one copy beside each big core's fetch unit, with the fetch address
unit in the notch at the top right of the L.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Note
   * - ``clk``
     - core clock, 937.5 MHz (1,067 ps)
     - 10 ns in shift mode
   * - ``pclk``
     - APB clock, 100 MHz
     - asynchronous to ``clk`` in both modes
   * - ``rst_n``
     - core reset, active low
     - asserted asynchronously, released inside by a two-flop synchronizer
   * - ``presetn``
     - APB reset, active low
     - the same, on ``pclk``

Each reset may be asserted alone. A reset must stay low across at least one
rising edge of its running clock. After ``rst_n`` is released the block sweeps
its tables for 256 core cycles, and ``lkp_ready`` and ``upd_ready`` stay low
until then. ``STATUS.INIT_DONE`` tells software when the sweep has ended.
The two resets need no order between them.

The block's own trees give these mean insertion delays at the registers, on
the extracted B0 layout (A0 is within 0.1 ps). The port budgets already
count from them.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew at port registers, SS (ps)
   * - ``core_clk``
     - 247.8
     - 180.0
     - 142.1
     - 47.6
   * - ``apb_clk``
     - 70.5
     - 53.7
     - 44.0
     - 0.8

Port timing
===========

Budgets are given against the mean clock arrival at the block's registers, so
the block's clock tree latency is part of its own budget. Every input must be
driven no weaker than ``BUFx4_ASAP7_75t_L`` and every output is timed into
5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Edge of the L
   * - ``lkp_*``
     - 375
     - 425 (``lkp_ready``)
     - the notch's vertical edge
   * - ``pred_*``
     -
     - 425
     - the notch's horizontal edge
   * - ``upd_*``
     - 535
     - 535 (``upd_ready``)
     - bottom
   * - ``apb_*``
     - 4,500
     - 4,500
     - left
   * - ``scan_*``
     - 300
     - 300
     - left

``clk`` and ``rst_n`` enter on the bottom edge, and ``pclk`` and ``presetn`` on
the left edge. Pins on the left edge and on the notch's vertical edge are on
M4, and pins on the bottom edge and on the notch's horizontal edge on M5,
each on a track of its layer and touching the die edge from inside. ``lkp_addr`` bits 47:18 and 1:0 and ``upd_target`` bits 1:0
are not read, and ``pred_target`` bits 1:0 are always zero.

Test
====

Scan is full, with 8 chains stitched by placement: chains 0 to 6 shift on
``clk`` and chain 7 on ``pclk``. ``scan_en`` high selects shift mode and also
opens every clock gate. Both clocks run at 10 ns in shift mode. The four reset
synchronizer flip-flops are not scanned. The SRAMs have no built-in test.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The flops have only
an inverted output, so each link inverts. The chain lengths of A0 and B0 are
given under Revision B0.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, on an M7, M8 and M9 mesh that the
chip's grid feeds from above through bumps on the M9 straps. Signals stay on M1
to M7, beside the M7 supply straps. The block's share of
the static IR drop limit is 3% per rail, with 2.5 mW for each 256x34 macro and
1.2 mW for each 32x46 macro.

The drop was signed off with 16 um bumps on a 25 um checkerboard, so that
each rail's bumps stand 50 um apart, each feeding the M9 straps under it at
three points 6 um apart (the ``[power]`` sources of
``signoff/btb_common.toml``). A chip grid that feeds the block more sparsely
takes more of the drop.

.. list-table::
   :header-rows: 1

   * - Revision
     - Power at TT, workload (mW)
     - Drop on VDD
     - Drop on VSS
   * - A0
     - 72.6
     - 1.34%
     - 1.66%
   * - B0
     - 72.7
     - 1.34%
     - 1.66%

The macros draw 64.6 mW of the total, as the limits state them, so the power
and the drop are estimates for the SRAMs' share.

Revision B0
===========

B0 has the outline, pins, port budgets, clock tree and grid of A0, so a top
built for A0 takes B0 unchanged. Its differences are in function, and in the
scan chains that the new flip-flops join.

- ECO 1: for a newly allocated provider with an alternate hit, B0 delivers
  the alternate's target while bit 3 of its use-alternate counter is set
  (Appenzell-BTB design specification, ECO 1 in revision B0). The ports and
  the latency are as in A0.
- ECO 2: ``CTRL`` bit 2 is ``REGION_BLOCK``. It resets to 0 with
  ``presetn`` and is kept over a core reset. While it is set, updates are
  kept out of new regions (Appenzell-BTB design specification, Region
  block). In A0 the bit reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Chain
     - A0 flops
     - B0 flops
   * - 0
     - 903
     - 912
   * - 1
     - 903
     - 905
   * - 2 to 6
     - 904, 903, 904, 903, 904
     - the same
   * - 7
     - 64
     - 65

Hand-off views
==============

Every view of a revision is written from its routed database by
``make handoff``, into ``build/handoff/a0`` and ``build/handoff/b0``
(``make handoff-a0`` or ``make handoff-b0`` for one of them). The variables
``HANDOFF_A0_RESULTS`` and ``HANDOFF_B0_RESULTS`` name the results folders
and default to the flow's own builds of A0 and B0. The target only reads the
layout and never rebuilds it.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``btb.gds``
     - the final layout, a copy of the flow's GDS with the fill, decap and tap
       cells
   * - ``btb.lef``
     - abstract of the block, its pins and obstructions
   * - ``btb_ss.lib``, ``btb_tt.lib``, ``btb_ff.lib``
     - timing model of the block as one cell, ``btb``, at each corner
   * - ``btb.v``
     - gate-level netlist without fill, decap and tap cells or supply
       connections, for timing and simulation
   * - ``btb_physical.v``
     - the same with the fill, decap and tap cells and the ``VDD`` and ``VSS``
       connections, for LVS and power
   * - ``btb_ss.spef``, ``btb_tt.spef``, ``btb_ff.spef``
     - parasitics extracted from the routed layout
   * - ``btb_func.sdc``, ``btb_shift.sdc``
     - constraints of each mode, with the port budgets

The flow draws no metal fill. The SRAM macros have no layout in the kit, so
their cells in the GDS are empty.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - SRAM views
   * - SS
     - NLDM LVT and SLVT, 0.63 V, 100 C
     - typical, 0.70 V, 25 C
   * - TT
     - NLDM LVT and SLVT, 0.70 V, 25 C
     - typical, 0.70 V, 25 C
   * - FF
     - NLDM LVT and SLVT, 0.77 V, 0 C
     - typical, 0.70 V, 25 C

The kit has a single set of extraction rules (``rcx_patterns.rules`` in the
platform, with one model), so every SPEF file and the parasitics under every
Liberty view come from the same RC. The three SPEF files differ only in the
rounding of a few resistors.

Abstract
--------

The abstract's size is the bounding box of the L. The L itself is drawn as
obstructions on M1 to M7, so the notch is free for the top's wires. Each
signal pin is cleared by two pitches of its layer, because the kit spaces
wires from an obstruction as from wide metal and a covered pin has no access
point. M8 is obstructed on the grid's straps only, and the ``VDD`` and
``VSS`` pins are the grid's M9 straps, where the chip's grid lands.

The kit's technology LEF defines no overlap layer, so the abstract cannot
describe the notch to a placer. In a trial top with the A0 abstract, a buffer
placed in the notch failed the placement checks of both OpenROAD and the
router as an overlap with the block. Until the top has a way round this, the
notch can carry wires but no cells.

Timing views
------------

Each Liberty view is written by the timer in a session of its own, with only
its corner loaded, since with several corners every view would get the slow
clock-to-output. The constraints are read as the flow reads them, with the
functional clocks and ``scan_en`` free, so that the arcs of both modes are
present.
Clocks are propagated and the parasitics are extracted from the routed layout
in the same session. The port driving cell is left out, because the model
would count it into every arc.

The arcs carry no port delay, load or OCV derate, and the top applies its
own. The model also leaves out path exceptions with ``-to``, which are the
bounds across the two clocks and A0's provision bound, so arcs between the
clocks may be tighter than the block's own timing.

The SRAM views are typical only and serve at every corner. The lookup inputs
(``lkp_addr``, ``lkp_valid``, ``lkp_restart`` and ``lkp_restart_qtag``) reach
the SRAMs' address and write enable pins, so at SS and FF their setup and
hold arcs rest partly on typical checks and are estimates.

Constraints
-----------

The SDC of each mode is written by the timer after it has read the block's
constraints on the routed design, with the slow and fast corners loaded
together. Clocks are propagated, and each port budget refers to the register
nearest the mean clock arrival at both corners (``-reference_pin``). The
driving cell is named without its library, so that the file reads at any
corner. B0's files leave A0's provision bound out, as B0's sign-off does.

Read-back
---------

After writing, ``make handoff`` reads every view back. It fails on any view
that is missing or unreadable, and on any warning but the known ones about
the kit's libraries and the two constant outputs (``pred_target[1:0]``).

* ``btb.gds`` must equal the flow's GDS.
* The abstract is read in OpenROAD and in the router. The supply pins must be
  on M9 alone, only M1 to M8 may be obstructed, and no obstruction may touch
  a signal pin. The block is then placed alone in an empty top, and the
  detailed router's pin access must find an access point on every signal
  pin.
* Each Liberty view must hold the cell ``btb`` with the abstract's pins and
  setup, hold and clock-to-output arcs, the same at all three corners.
* ``btb_physical.v`` is linked against the cell and SRAM LEFs, and every
  supply pin must be connected.
* ``btb.v`` is linked against each corner's Liberty and its SPEF is read.
  A driver may lack parasitics only where it has no load. The SDC of each mode
  is then read on it, ``func`` at all three corners and ``shift`` at SS and
  FF.
