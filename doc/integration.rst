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
     - core clock, 937.5 MHz (1,067 ps), and 1,066.7 MHz (937.5 ps) in speed
       grade C0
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

Speed grade C0
==============

C0 is revision B0's function at a core clock of 1,066.7 MHz (937.5 ps), for
the LPDDR5X-8533 bin. It has A0's outline and pins, with the same pin order
and layers, so a top built for A0 or B0 places C0 in the same spot and wires
its ports the same way. Its function, registers, reset behaviour and ``CTRL``
bit 2 are B0's. C0 is built afresh from synthesis, so its cells, clock tree
and scan chains are its own, while its macros stand where A0's do. Only the
timing below differs at the ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``lkp_*``
     - 330
     - 375 (``lkp_ready``)
   * - ``pred_*``
     -
     - 375
   * - ``upd_*``
     - 470
     - 470 (``upd_ready``)
   * - ``apb_*``
     - 4,500
     - 4,500
   * - ``scan_*``
     - 300
     - 300

``clk`` runs at 937.5 ps in functional mode and at 10 ns in shift mode, and
``pclk`` at 10 ns in both. The setup and hold uncertainties (32 and 8 ps),
the driving cell and the output load are as for A0.

The block's own trees give these mean insertion delays at the registers, on
the extracted C0 layout, from C0's whole sign-off at d3ffe1b. The port
budgets count from them.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew at port registers, SS (ps)
   * - ``core_clk``
     - 225.3
     - 164.2
     - 130.0
     - 37.8
   * - ``apb_clk``
     - 101.3
     - 73.7
     - 57.8
     - 2.4

The macro power of the limits scales with the clock, to 2.85 mW for each
256x34 macro and 1.37 mW for each 32x46 macro. With the bumps of A0 and B0
the drop stays within the block's 3% share.

.. list-table::
   :header-rows: 1

   * - Power at TT, workload (mW)
     - Macros (mW)
     - Drop on VDD
     - Drop on VSS
   * - 82.4
     - 73.3
     - 1.54%
     - 1.88%

Scan has the architecture of A0: chains 0 to 6 of 905 flops each on ``clk``
and chain 7 of 65 flops on ``pclk``.

Revisions D0 and D1
===================

D0 is speed grade C0 rebuilt with spare cells in its base layers, and D1 is
a metal-only ECO on D0 that adds ``CTRL.ALT_DISABLE``. Both run at C0's
937.5 ps with C0's port budgets and have A0's outline, pins, pin order and
layers, so a top built for A0, B0 or C0 places them in the same spot. D0's
function, registers and reset behaviour are C0's (B0's). D1 differs from D0
only in ``CTRL`` bit 3 and its effect on delivery.

Clocks and power
----------------

The block's own trees give these mean insertion delays at the registers, on
the extracted D0 layout, from D0's whole sign-off. D1 keeps D0's clock
trees.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew at port registers, SS (ps)
   * - ``core_clk``
     - 219.6
     - 160.1
     - 126.9
     - 27.0
   * - ``apb_clk``
     - 100.2
     - 77.2
     - 63.9
     - 0.7

D0 draws 82.8 mW at TT on the workload, 73.3 mW of it in the macros, and its
static drop is 1.54% on VDD and 1.88% on VSS with A0's bumps.

Scan has the architecture of A0: chains 0 to 6 of 915 or 916 flops on
``clk`` and chain 7 of 69 flops on ``pclk``. The spare flops are on the
chains, so a tester's pattern set for D0 serves D1 unchanged in length.

Spare cells
-----------

D0 carries 540 spare cells in 38 groups (1.4% of the standard-cell area),
placed so that every standard cell has a group within about 20 um, with more
groups near the APB block, the update engine and the select and lookup logic
(Appenzell-BTB design specification, Spare cells). The spare list is a
hand-off item. ``make d0-spares`` writes it for D0 and ``make d1-spares`` for
D1 (``spares.csv``), with each spare's instance, cell, place, clock and clock
net, scan chain and position, and for D1 the new nets of the used ones.

A chip-level metal ECO inside the block uses the list as follows.

- Pick the free spares of the kinds needed nearest to the logic to change.
  Every spare has its inputs on its group's tie net ``spare_GROUP_low`` and
  its outputs open, and a spare flop is already a sink of the ``clk`` or
  ``pclk`` tree and a link of a scan chain.
- Move the pins from the tie net to the logic's nets and move the changed
  loads to the spares' outputs. Add, move or resize no cell, and leave the
  fill. A flop holds its bit inverted, because SDFH has only QN. Its D needs
  the domain's reset term, as every register of the block has a synchronous
  one.
- Reroute only the touched nets, on M2 to M7, and check the result against
  the block's limits. A spare flop used as a synchronizer's first stage is
  safe, because no spare ends a scan chain.

D1's change, ``flow/d1_eco.tcl``, is a worked example, with its run record in
``runs/d1.rst``.

D1's register change
--------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Reset
     - Function
   * - ``CTRL`` (0x000)
     - [3] ``ALT_DISABLE``
     - 0
     - While set, every lookup delivers the provider's target, as in A0. The
       use-alternate counter goes on training.

The bit is written and read back over APB like ``CTRL``'s other bits, and it
reaches the core through a two-flop synchronizer with ``REGION_BLOCK``'s
latency (Appenzell-BTB interface specification, Registers). Software that
wrote ones to reserved ``CTRL`` bits on earlier revisions disables the
alternate delivery on D1.

Masks that D1 changes
---------------------

``make d1-masks`` compares D0's and D1's GDS layer by layer. D1 changes 12
masks: M2 to M7 and V1 to V6. M1, V0, the base layers, and V7, M8, V8 and M9
are D0's. The frozen check of D1's sign-off holds the base layers, ports,
pins, pin order, outline and clock tree to D0's.

Revision E0
===========

E0 is D1's function and registers at speed grade C0's 937.5 ps and port
budgets, rebuilt in a smaller L for a core that needs a bounding box 10%
below A0's, with the port fixes (interface specification, Registers). Its ports, their directions, timing budgets and reset behaviour
are D1's, and so is the scan architecture. It has spare cells as D0 has
(694 in 49 groups), and its spare list goes with its views.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - A0 to D1
     - E0
   * - Bounding box (um)
     - 162.432 x 162.000
     - 156.816 x 149.040
   * - Notch, lower left corner (um)
     - 91.152, 75.600
     - 89.856, 71.280
   * - ``lkp_*`` on the notch's vertical edge, pin centres (um)
     - y 79.596 to 157.980, M4
     - y 81.276 to 145.020, M4 and M6 in turn
   * - ``pred_*`` on the notch's horizontal edge, pin centres (um)
     - x 95.148 to 158.412, M5
     - x 99.852 to 152.796, M5 and M7 in turn
   * - ``upd_*``, ``clk``, ``rst_n`` on the bottom edge (um)
     - x 6.156 to 50.844, M5
     - x 6.156 to 45.228, M5
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_*`` on the left edge (um)
     - y 6.156 to 113.820, M4
     - y 6.156 to 100.860, M4

Every interface stays on its A0 edge in A0's order along the edge, and the
notch is at the top right. The exact pin shapes are in E0's LEF.

Clocks and power
----------------

The block's own trees give these mean insertion delays at the registers, on
the extracted E0 layout with the port fixes and mends, from E0's whole
sign-off.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 217.6
     - 159.8
     - 127.6
   * - ``apb_clk``
     - 92.2
     - 71.1
     - 59.0

The port-register skew of ``core_clk`` is 28.5 ps at SS. E0 draws 82.4 mW at
TT on the workload, and its static drop is 2.27% on VDD and 2.44% on VSS with
E0's bumps: A0's 25 um checkerboard of 16 um pads moved 4 um down, keeping
each pad that lies wholly inside E0's L (84 points on VDD and 96 on VSS,
``signoff/btb_e0_bumps.toml``).

Taking E0 into a top built for A0 to D1
---------------------------------------

- Place the block by its new abstract. The bounding box loses 5.6 um of
  width and 13.0 um of height, and the notch's corner moves 1.3 um left and
  4.3 um down, so the fetch address unit in the notch can grow by as much.
- Move the channels to the lookup and prediction pins. Both spans are
  shorter and start 10 um from the notch's inside corner, and every other
  pin is on M6 (lookup) or M7 (prediction), so the top's routes to them need
  those layers too. The update pins end 5.6 um sooner on the bottom edge and
  the APB and scan pins 13.0 um sooner on the left edge.
- Move the bumps or the supply connections to E0's plan, and check the top's
  drop with the block's currents again.
- Rebalance the clock to the block's port: E0's insertion at SS is 2.0 ps
  shorter than D0's on ``core_clk`` and 8.0 ps shorter on ``apb_clk``, and
  hold at the ports must be rechecked with E0's timing views.
- Use E0's own views and spare list. The register map, software and test
  patterns of D1 apply unchanged, though the scan chains are E0's own
  (chains 0 to 6 of 900 or 901 flops on ``clk`` and chain 7 of 70 on
  ``pclk``).

Revision F0
===========

F0 is a derivative of E0 for a cost-down die, with half the table capacity
in five 128x64 register files and 64 region entries, at speed grade C0's
937.5 ps and port budgets. Its ports, their directions, timing budgets and
reset behaviour are E0's, and so is the scan architecture. It has spare
cells as E0 has (428 in 30 groups), and its spare list goes with its views.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - E0
     - F0
   * - Bounding box (um)
     - 156.816 x 149.040
     - 114.480 x 114.480
   * - Notch, lower left corner (um)
     - 89.856, 71.280
     - 53.568, 66.960
   * - ``lkp_*`` on the notch's vertical edge, pin centres (um)
     - y 81.276 to 145.020, M4 and M6 in turn
     - y 76.956 to 110.460, M4 and M6 in turn
   * - ``pred_*`` on the notch's horizontal edge, pin centres (um)
     - x 99.852 to 152.796, M5 and M7 in turn
     - x 63.564 to 110.460, M5 and M7 in turn
   * - ``upd_*``, ``clk``, ``rst_n`` on the bottom edge (um)
     - x 6.156 to 45.228, M5
     - x 6.156 to 42.636, M5
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_*`` on the left edge (um)
     - y 6.156 to 100.860, M4
     - y 6.156 to 74.700, M4

Every interface stays on its A0 edge in A0's order along the edge, and the
notch is at the top right. The exact pin shapes are in F0's LEF, whose M9
supply pins are 1.98 um wide.

Clocks and power
----------------

Mean insertion delays at the registers, on the extracted F0 layout, from
F0's whole sign-off:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 265.3
     - 193.3
     - 152.6
   * - ``apb_clk``
     - 81.2
     - 59.4
     - 47.0

The port-register skew of ``core_clk`` is 26.0 ps at SS. F0 draws 54.2 mW at
TT on the workload, 47.0 mW of it in the macros (the Liberty's energy with
gated clocks plus the stated 3.41 mW a register file and 1.37 mW a metadata
half) and 7.2 mW in the cells. Its static drop is 2.72% on VDD and 1.94% on
VSS with F0's bumps: E0's checkerboard at E0's origin, keeping each pad that
lies wholly inside F0's L (36 points on VDD and 39 on VSS,
``signoff/btb_f0_bumps.toml``).

Taking F0 into a top built for E0
---------------------------------

- Place the block by its own abstract. The bounding box is 42.3 um narrower
  and 34.6 um lower, and the notch's corner moves 36.3 um left and 4.3 um
  down.
- Move the channels to every interface. The lookup, prediction, update and
  APB spans are all shorter and lie elsewhere along their edges (table
  above); the layers per edge are E0's.
- Move the bumps or supply connections to F0's plan. F0's worst drop is in
  its lower right corner under the metadata macros, 30 um and more from the
  nearest VDD pads, with 0.28 points of margin, so a top with other bumps
  must check the drop there first.
- Rebalance the clock to the block's port: F0's insertion at SS is 50.2 ps
  longer than E0's as released on ``core_clk`` and 19.3 ps shorter on
  ``apb_clk`` (47.7 ps longer and 11.0 ps shorter than E0's with the port
  fixes and mends).
- Software sees F0's array read format: ``ARRAY_SEL[6:0]`` is the set,
  bit 7 is ignored, a region entry is ``ARRAY_SEL[5:0]`` and entries 64 to
  127 read zero, ``ARRAY_DATA0`` holds the 32-bit entry and
  ``ARRAY_DATA1`` reads zero. There are 64 region entries and 128 sets, and
  a table entry has a 6-bit tag and a 6-bit pointer (interface
  specification, Registers).
- ``WRITES`` counts writes on the register files' write ports, not write
  slots, and the sweep after a core reset takes 128 cycles, so both ports
  are ready 128 cycles sooner.
- Budget the power for the register files: 3.41 mW each as stated, and the
  block's total of 54.2 mW at TT against E0's 82.6 mW.
- Use F0's own views, spare list and scan chains (chains 0 to 6 of 592
  flops on ``clk`` and chain 7 of 70 on ``pclk``).

Revision F1
===========

F1 bounds the write queue's wait under the same-word rule and carries the
port fixes. It is built from its own synthesis on F0's die: its outline, pins,
pin order, macro places and bumps are F0's, so a top built for F0 places it in
the same spot with the same abstract and bumps. Its base layers, clock tree,
grid, scan chains and spare cells are its own, so every mask is new. Its
registers, reset values and predictions are F0's.

What a top built for F0 sees in F1
----------------------------------

- ``lkp_ready`` can be low in a forced write slot. When the write queue's head
  has waited for the same-word rule in three cycles in a row, ``lkp_ready`` is
  low in the second cycle after them, or in the first later cycle that a
  target lookup does not take (interface specification, Lookup and
  prediction), and in the slot after it as well. A fetch unit that honours
  ``lkp_ready`` needs no change, and the sustained workload gives no such
  slot.
- ``upd_ready`` comes back within the queue's drain even while the fetch
  side reads the head's word in every cycle, which in F0 could hold the
  update port for as long as the stream lasted.
- F1 carries the port fixes that apply to F0's logic (interface
  specification, Registers): a restart that names the prediction updated
  last is accepted at any credit count, a core-domain APB access cut short
  by a core reset completes with ``apb_pslverr`` high or with the answer
  that the core gave before its reset, and an update that needs a new region
  takes the entry that second chance picks without waiting for the hand.
- Rebalance the clock to the block's port and recheck hold at the ports with
  F1's own timing views: the trees are F1's, with a mean insertion of
  256.7 ps on ``core_clk`` at SS and a port-register skew of 22.1 ps.
- Use F1's own views, spare list and scan chains (chains 0 to 6 of 584 or
  585 flops on ``clk`` and chain 7 of 70 on ``pclk``). F1 draws 54.1 mW at TT
  on the workload, and its worst static drop with F0's bumps is 2.72%.

Hand-off views
==============

Every view of a revision is written from its routed database by
``make handoff``, into ``build/handoff/a0``, ``build/handoff/b0``,
``build/handoff/c0``, ``build/handoff/d1``, ``build/handoff/e0``,
``build/handoff/f0`` and ``build/handoff/f1`` (``make handoff-a0`` and so on
for one of them). The variables
``HANDOFF_A0_RESULTS`` and ``HANDOFF_B0_RESULTS`` name the results folders
and default to the flow's own builds of A0 and B0, and ``HANDOFF_A0_SIGNOFF``
and ``HANDOFF_B0_SIGNOFF`` name the sign-off runs that the read-back is
compared with (``build/signoff/a0`` and ``build/signoff/b0``). The target only
reads the layout and never rebuilds it.

Speed grade C0 has a target of its own, ``make handoff-c0``, which reads the
C0 flow's final layout (``build/flow/results/asap7/btb/c0_eco``, after its
routed ECO) and compares with ``build/signoff/c0``. Its constraints are B0's
file read at speed grade ``c0``, with ECO 1 in. ``make handoff-d1`` does the
same for D1 (``build/flow/results/asap7/btb/d1``, ``build/signoff/d1``), and
``make handoff`` then adds D1's spare list as ``build/handoff/d1/spares.csv``.
D0 has no views of its own, since D1 is built on it. ``make handoff-e0``
reads E0's final layout (``build/flow/results/asap7/btb/e0``) and compares
with ``build/signoff/e0``, and ``make handoff`` adds E0's spare list as
``build/handoff/e0/spares.csv``. ``make handoff-f0`` does the same for F0
(``build/flow/results/asap7/btb/f0``, ``build/signoff/f0``,
``build/handoff/f0/spares.csv``), and ``make handoff-f1`` for F1
(``build/flow/results/asap7/btb/f1``, ``build/signoff/f1``,
``build/handoff/f1/spares.csv``). ``make handoff`` builds the revisions named
in ``HANDOFF_REVISIONS``, which is ``a0 b0 c0 d1 e0 f0 f1`` by default.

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
   * - ``btb_func_ss.sdc``, ``btb_func_tt.sdc``, ``btb_func_ff.sdc``,
       ``btb_shift_ss.sdc``, ``btb_shift_tt.sdc``, ``btb_shift_ff.sdc``
     - constraints of each mode at each corner, with the port budgets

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
platform, with one model), so the three SPEF files are one extraction, and the
parasitics under every Liberty view come from the same RC. The extraction is
OpenROAD's, run on the DEF that sign-off reads, with the kit's via
resistances, and its SPEF equals sign-off's line for line.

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
Clocks are propagated and the hand-off parasitics of the corner are read in
the same session. The port driving cell is left out, because the model would
count it into every arc.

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

The SDC of each mode and corner is written by OpenROAD after it has read the
block's constraints on the DEF, with that corner's libraries and parasitics
loaded, as a sign-off session reads them. Clocks are propagated, and each
port budget refers to the register nearest the mean clock arrival at that
corner (``-reference_pin``). That register is not the same at every corner,
so a file is valid at its own corner only. The driving cell is named without
its library. B0's and C0's files leave A0's provision bound out, as their
sign-off does.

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
  A driver may lack parasitics only where it has no load. Each mode's SDC of
  that corner is then read on it, for both modes at all three corners.
* The worst setup and hold slack of each of these six sessions must lie
  within 2 ps of the sign-off figure of the same revision, mode and corner
  (``report.json`` of the revision's sign-off run). The report must list the
  DEF that the views were written from, with the same SHA-256. A missing run,
  report or figure fails the target.

``make handoff-check-bad`` must see the comparison fail three times on B0:
with ``btb_func_ss.sdc`` stripped of its derates (``tests/cases``), with no
sign-off report, and with A0's report, which is of another layout.

Agreement with sign-off
-----------------------

The first views timed B0 at +14.8 ps of setup at SS, where sign-off gives
+27.0 ps, and A0 at +21.4 against +22.5 ps. The worst path was the same in
both (``u_update.u3_found_q`` to ``u_lookup_ctrl.lookup_allowed_q``), and
stage by stage only the loads and wire delays differed, with the data arrival
12.0 ps later in the read-back. The SPEF was the cause. The router's own
extraction carried 9% more capacitance over all nets than sign-off's
(76.0 against 69.7 pF on B0), and the read-back gave exactly sign-off's
+27.0 ps once it read sign-off's SPEF in place of the hand-off's.

We now extract with OpenROAD from the DEF, with the cuts given the kit's via
resistances, as sign-off does. The constraints are written for each mode and
corner, because one file per mode carried a single reference register for
the port budgets, which put B0's setup at TT 1.4 ps off. They are written by
OpenROAD too, because the router's timer found other registers nearest the
mean, which put A0's hold at SS 1.1 ps off.

In ``make handoff-a0 handoff-b0 handoff-c0`` on the layouts and sign-off runs
of the build folder (run record Hand-off timing against sign-off), every one
of the 24 figures of A0 and B0 agreed with sign-off's to within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - A0 setup (ps)
     - A0 hold (ps)
     - B0 setup (ps)
     - B0 hold (ps)
   * - func, SS
     - +22.5
     - +19.0
     - +27.0
     - +21.5
   * - func, TT
     - +108.6
     - +13.2
     - +231.4
     - +13.2
   * - func, FF
     - +151.5
     - +6.1
     - +304.4
     - +5.9
   * - shift, SS
     - +22.5
     - +19.0
     - +5,066.0
     - +21.5
   * - shift, TT
     - +108.6
     - +13.2
     - +5,182.9
     - +13.2
   * - shift, FF
     - +151.5
     - +6.1
     - +5,246.5
     - +5.9

C0's views, written from its layout after the routed ECO, agreed with its own
sign-off run in the same way in both modes at all three corners, with
+68.9 ps of setup and +27.6 ps of hold at SS and +8.4 ps of hold at FF.
