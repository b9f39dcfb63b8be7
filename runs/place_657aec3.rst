=============================================
Placed trial netlist at full size (657aec3)
=============================================

The first pass of the whole RTL through synthesis, floorplan and placement on
the drawn L outline, run by ``bash .ci/run`` on a clean clone of commit
657aec3 (8 threads). Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, 10% on the SRAMs' typical views, 32 ps of setup uncertainty, scan flops
and clock gates in, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 26,659 (8,050 um2)
   * - Placed instances
     - 32,431, of which 12 macros and about 3,400 taps and end caps
   * - Utilization of the L (cells and macros over the core)
     - 46.1% at the floorplan, 47.6% placed
   * - Worst setup slack, core_clk
     - +37.0 ps (TNS 0)
   * - SLVT share of standard cells
     - 5.1%
   * - Scan chains
     - 7 x 901 flops on ``clk``, 64 on ``pclk``

Worst paths by group, from ``3_placed_setup_slow_ends.rpt``:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - Update search: ``u_update.u2_target_q`` to ``u_update.u3_right_q``
     - +37.0
   * - S3a: one-hot pointer register to ``pred_target``
     - +75.4
   * - S2: macro read to ``u_select.s3_pointer_select_q``
     - +96.1
   * - S1: lookup pins to the table macros' ``addr_in``
     - +96.8

The worst path is the update engine's region search, which compares the
registered update target with all 128 bases and priority-encodes the match in
one cycle::

  Startpoint: u_update.u2_target_q[44]
  Endpoint: u_update.u3_right_q
     45   31.7   64.8   96.4  218.5 v rebuffer2997/Y (BUFx5_ASAP7_75t_SL)
      1    0.5   15.0   87.4  355.9 ^ u_region._20324_/Y (XOR2x2_ASAP7_75t_L)
      1    6.9   77.5   51.9  444.0 ^ u_region._20329_/Y (OR5x1_ASAP7_75t_SL)
                             964.5   data arrival time
                              37.0   slack (MET)

An earlier placement of the same flow, before the hand-free flag and the
encoded search result were moved to registers, missed this path by 28 ps and
later by 7.2 ps. Both changes were made in the RTL while that was cheap.

Not checked in this run: the clock tree, hold, routing, DRC and IR drop. The
S2 slack of 96 ps is below the 150 ps that the plan keeps for ECO 1, with
ideal clocks, so the ECO 1 trial on the placed database is needed before RTL
freeze.
