===========
Release 1.0
===========

Release 1.0 is revision A0 and revision B0 at b67f304, with the documents of the
commit that adds this record. In a clean clone of b67f304 with an empty build folder, one
``make signoff`` rebuilt A0, ECO 1 and B0 and gave SIGNOFF PASS on all three
with the record check (``signoff_b67f304.txt``, 31 min 22 s). In the same
clone, brought to 6aa3f63, which changes only documents and adds the
``release`` target, ``make release`` ran ``signoff run --release`` on the
three layouts that run left, and ``make handoff`` wrote and read back the
views of both revisions. signoff/pending is empty, so nothing was open.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release verdict
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Time
   * - ``btb`` (A0)
     - SIGNOFF PASS, 28 passed
     - +22.5
     - +6.1
     - 9 min
   * - ``btb_eco1`` (ECO 1)
     - SIGNOFF PASS, 29 passed
     - +45.5
     - +6.1
     - 10 min
   * - ``btb_b0`` (B0)
     - SIGNOFF PASS, 29 passed
     - +27.0
     - +5.9
     - 10 min

Not applicable in every run: antenna (the kit has no antenna rules),
rebuilt (no committed view is compared), levels (the block is flat) and
faults (no project fault is listed). A0's configuration freezes nothing.

Lines of the hand-off read-back (``make handoff``, 6 min 13 s for both
revisions)::

  A0
  btb.lef: 270 signal pins, supplies on M9, L over 76.6% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 32540 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 39 unloaded drivers without parasitics
  btb_func.sdc at ff: worst setup slack 150.8 ps, worst hold slack 6.3 ps
  btb_func.sdc at ss: worst setup slack 21.4 ps, worst hold slack 18.4 ps
  btb_func.sdc at tt: worst setup slack 107.4 ps, worst hold slack 13.4 ps
  btb_physical.v: 88056 cells, 55516 physical only
  btb_shift.sdc at ff: worst setup slack 150.8 ps, worst hold slack 6.3 ps
  btb_shift.sdc at ss: worst setup slack 21.4 ps, worst hold slack 18.4 ps
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 39 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 39 unloaded drivers without parasitics
  B0
  btb.lef: 270 signal pins, supplies on M9, L over 76.6% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 32683 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 34 unloaded drivers without parasitics
  btb_func.sdc at ff: worst setup slack 301.4 ps, worst hold slack 6.1 ps
  btb_func.sdc at ss: worst setup slack 14.8 ps, worst hold slack 18.5 ps
  btb_func.sdc at tt: worst setup slack 225.6 ps, worst hold slack 13.4 ps
  btb_physical.v: 88113 cells, 55430 physical only
  btb_shift.sdc at ff: worst setup slack 5244.7 ps, worst hold slack 6.1 ps
  btb_shift.sdc at ss: worst setup slack 5061.0 ps, worst hold slack 18.5 ps
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 34 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 34 unloaded drivers without parasitics

What was not run or not checked:

* lock is not applicable in the clone, which has no locked folder beside it.
  It passed in the project's own checkout in every whole run of this
  release's layouts (``signoff_a0_a969150.txt``, ``signoff_eco_88e02e7.txt``).
* The hand-off views are read back by the timer and the router, and the
  abstract is placed in an empty top, but no top-level net was routed to the
  block, and the LEF abstract cannot show the notch to a placer
  (Appenzell-BTB integration notes, Hand-off views).
* The Liberty views and every figure on an SRAM path rest on the SRAMs'
  typical-only views, so they are estimates there.
* The read-back slacks are the timer's on the written views, their SDC and
  SPEF, not sign-off's, and they differ from it: B0 reads +14.8 ps at SS
  there against sign-off's +27.0 ps, and A0 +21.4 ps against +22.5 ps. The
  cause was not looked into.
