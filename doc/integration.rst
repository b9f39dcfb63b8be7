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
the left edge. ``lkp_addr`` bits 47:18 and 1:0 and ``upd_target`` bits 1:0
are not read, and ``pred_target`` bits 1:0 are always zero.

Test
====

Scan is full, with 8 chains stitched by placement: chains 0 to 6 shift on
``clk`` and chain 7 on ``pclk``. ``scan_en`` high selects shift mode and also
opens every clock gate. Both clocks run at 10 ns in shift mode. The four reset
synchronizer flip-flops are not scanned. The SRAMs have no built-in test.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, on an M7, M8 and M9 mesh that the
chip's grid feeds from above through bumps on the M9 straps. Signals stay on M1
to M7, beside the M7 supply straps. The block's share of
the static IR drop limit is 3% per rail, with 2.5 mW for each 256x34 macro and
1.2 mW for each 32x46 macro.

Hand-off views
==============

The hand-off set is the GDS, the LEF abstract, Liberty timing views at the
slow, typical and fast corners, the gate-level netlist, SPEF and the SDC of
both modes. The README says which of them the current flow builds. The SRAM
views are typical only, so figures that rest on them are estimates.
