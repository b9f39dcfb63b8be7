=====================================
ECO 1 and ECO 2 on the routed layouts
=====================================

Revision B0 is built from the routed A0 database by two ECO stages
(Appenzell-BTB design specification, ECO stages). ECO 1 starts from A0's
``5_route.odb`` and ECO 2 from ECO 1's. Each stage patches the routed netlist
of the revision before towards a synthesis of its patched RTL, takes the
patched netlist into a copy of the database, routes and repairs it there, and
finishes through the stock flow's fill, report and GDS steps. The figures
below come from the runs of 88e02e7 unless a line says otherwise. Setup and
hold in the stage columns are the flow's own, on extracted parasitics at the
slow corner (setup) and both corners (hold). S2 runs from the table macros to
the S3 and history registers.

ECO 1
=====

``eco/eco1.patch`` adds the use-alternate counter and its training to the
update engine, and one 2:1 mux in front of the delivered select. The patched
bench adds the ``use_alternate`` run, which found that the counter as first
written could never fall below its reset value (design review row 25). The
patch was corrected before the stage was run on its final form.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - S2 (ps)
   * - Routed A0, ECO 1 constraints
     - +46.5
     - +6.3
     - +127.2
   * - Netlist taken, global routes
     - -10.9
     - +6.2
     - -10.9
   * - Detailed routing
     - +39.4
     - +6.2
     - +39.4
   * - Routed repair
     - +39.4
     - +6.2
     - +39.4

The gate-level patch adds 129 cells, removes 3, rewires 200 and duplicates 11,
and matches the synthesized patched RTL at every register, macro pin and
output on two further seeds of 16,384 patterns. In the layout the stage adds
113 cells, moves 79, resizes 26 and removes 2. Global routing of the changed
nets reads S2 50 ps worse than the routed wires, so the netlist step only
sizes and the routed repair does the rest. The router leaves its 224 markers
at the notch, as on A0, and no other. Edges over the router's reserve grow
from 53 to 98, all with free tracks.

ECO 2
=====

``eco/eco2.patch`` adds ``CTRL.REGION_BLOCK`` in an APB register of its own,
its two-flop synchronizer into the core, and the gating of the allocation
enable in the update engine's decision. The gate-level patch reads the A0
allocation enable as the net whose function changes, so every load of it
takes the gated enable, and the rest of the decision logic stays as routed.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - S2 (ps)
   * - Routed ECO 1
     - +39.0
     - +6.3
     - +39.0
   * - Netlist taken, global routes
     - +2.5
     - +6.0
     - +39.4
   * - Detailed routing
     - +2.6
     - +5.9
     - +39.4
   * - Routed repair
     - +14.6
     - +5.9
     - +39.1

The patch adds 14 cells and removes 1. In the layout the stage adds 33 cells
(the patch, 5 inverters of the netlist update and 19 buffers of the routed
repair), moves 1, resizes 25 and removes 1. The gated enable sits on the
update engine's decision path, which drops to +2.6 ps and is sized back to
+14.6 ps. The router's markers stay at the 224 of the notch, and the edges
over the reserve go from 98 to 89.

Sign-off
========

Each configuration's whole sign-off includes the locked limits unchanged,
with a frozen table whose start is the final DEF of the revision before
(ports, pins, pin order, outline and clock tree kept, the new flops excepted,
and M8, M9 and their vias as frozen layers), and its own goals of 150 added
and 400 moved cells (``runs/signoff_eco_88e02e7.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - ECO 1
     - B0
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, SS (ps)
     - +22.5
     - +45.5
     - +27.0
   * - Hold slack, FF (ps)
     - +6.1
     - +6.1
     - +5.9
   * - Cells added, moved, resized, removed
     -
     - 113, 79, 36, 2
     - 33, 1, 26, 1
   * - Nets rerouted
     -
     - 519
     - 133
   * - Static drop, worst rail
     - 1.66%
     - 1.66%
     - 1.66%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Equivalence with the patched RTL
     -
     - proved
     - proved

A0's worst path is the 620 ps bound of the ECO 1 provisions, which ECO 1
takes out, so ECO 1's setup is not a gain on the clock. A0 on the clock had
+50.2 ps at 072bd83. ECO 1's worst path at SS is S2, from the T0 way 0
macro to ``u_select.s3_pointer_select_q[8]``. B0's runs from
``u_update.u3_found_q`` through the gated allocation enable to the slot
plan's ``u_lookup_ctrl.lookup_allowed_q``. The project's checks
pass on each final layout: the floorplan and macro places, 9.4%, 9.5% and
9.5% SLVT, utilization of the L at 50.1%, 50.2% and 50.2%, the four-state
reset simulation, and the scan shift through all eight chains, now of up to
912 flops.

What failed on the way
======================

ECO 1, on the netlist step:

* With the netlist update's own repair, which buffers to the global-route
  estimates, ECO 1 added 168 cells with a 10 ps margin and 147 without one,
  67 of them buffers that the routed design did not need.
* With logic rebuilding allowed, the first run of the corrected patch
  rebuilt 272 cones and added 688 cells. The netlist step now only sizes and
  swaps pins, and the routed repair rebuilds no logic.
* With no repair before routing, detailed routing left -102.5 ps and the
  routed repair added 159 cells.

ECO 1 and B0, equivalence: the routed netlists carry the clock tree's three
copies of each region table clock gate. The equivalence checker found no
partner for them and gave no answer in 15 minutes, on A0's final netlist
too.
``scripts/merge_gate_copies.py`` folds each copy into its gate in the
checker's copy of the netlist, after checking that the copy takes its gate's
enable, test enable and clock, and both ECOs are then proved equal to their
patched RTL in under a minute.

ECO 2, on the gate-level patch:

* New cells were named as ECO 1's and overwrote some of them, and the whole
  decision logic was copied from the new synthesis (2,049 cells, 351
  endpoints wrong). New names take each ECO's prefix.
* Copying by value reached differences that no random pattern showed. The
  patch now takes the allocation enable, a register output, as the changed
  net, and every use of it takes the gated enable, with the clock tree's gate
  copies judged as their gates (13 cells).
* The first B0 netlist failed ``apb_regs`` in the sign-off gate simulation
  and the equivalence check at ``apb_prdata[2]``. The CTRL address is decoded from ten
  address bits, so random patterns read CTRL once in 1,024, and none had.
  The patterns now draw the register address near zero in one pattern in
  twenty.
* The next failed the ``region_block`` runs. The synchronizer's reset term
  was a region table net that matched the core reset on every pattern and
  differed in a state that random patterns never reach, so the synchronizer
  was cleared in mid-traffic. Of nets with one value the patch now takes the
  one fewest gates deep, which is the reset itself.
* The routed repair with the flow's 5 ps hold margin added 83 hold buffers
  where no end missed. The margin is 1 ps.

Not checked
===========

* The router's reserve: the ECOs add edges over it (53 on A0, 98 after ECO
  1, 89 after ECO 2), all with free tracks, and detailed routing closes with
  the notch's markers alone. No attempt kept the count at 53. Locking every
  A0 cell during the netlist step made detailed placement fail.
* The patch's own check is a simulation on random patterns. The proof is
  the equivalence checker's and sign-off's equivalence checks.
