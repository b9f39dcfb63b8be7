===========
Release 1.1
===========

Release 1.1 is revisions A0 and B0 and speed grade C0 at 50da853, with the
documents and hand-off views of the commits that follow it. In a clean clone
of 50da853 with an empty build folder, one ``make signoff`` rebuilt A0,
ECO 1, B0 and C0 and gave SIGNOFF PASS on all four with the record check,
and every project check passed (``signoff_50da853.txt``, 43 min). In the same
clone ``make release`` then ran ``signoff run --release`` on the four layouts
that run left. The clone was brought to d19779d, whose later commits change
only documents, the hand-off views and the tools notes, and ``make handoff``
wrote the views of A0, B0 and C0, read them back and compared their timing
with sign-off. signoff/pending is empty, so nothing was open.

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
     - 11 min
   * - ``btb_eco1`` (ECO 1)
     - SIGNOFF PASS, 29 passed
     - +45.5
     - +6.1
     - 9 min
   * - ``btb_b0`` (B0)
     - SIGNOFF PASS, 29 passed
     - +27.0
     - +5.9
     - 9 min
   * - ``btb_c0`` (C0)
     - SIGNOFF PASS, 28 passed
     - +68.9
     - +8.4
     - 8 min

Not applicable in every run: lock (the clone has no locked folder beside
it), antenna (the kit has no antenna rules), rebuilt (no committed view is
compared), levels (the block is flat) and faults (no project fault is
listed). The configurations of A0 and C0 freeze nothing. A0 and B0 rebuilt
to the figures of release 1.0, which the record check holds to within 2%.

Lines of the hand-off read-back (``make -j3 handoff``, 5 min 49 s for the three
revisions at 4 threads each), with each worst slack beside sign-off's::

  A0
  btb.lef: 270 signal pins, supplies on M9, L over 76.6% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 32540 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 95 unloaded drivers without parasitics
  btb_func_ff.sdc at ff: setup +151.5 ps (sign-off +151.5 ps), hold +6.1 ps (sign-off +6.1 ps)
  btb_func_ss.sdc at ss: setup +22.5 ps (sign-off +22.5 ps), hold +19.0 ps (sign-off +19.0 ps)
  btb_func_tt.sdc at tt: setup +108.6 ps (sign-off +108.6 ps), hold +13.2 ps (sign-off +13.2 ps)
  btb_physical.v: 88056 cells, 55516 physical only
  btb_shift_ff.sdc at ff: setup +151.5 ps (sign-off +151.5 ps), hold +6.1 ps (sign-off +6.1 ps)
  btb_shift_ss.sdc at ss: setup +22.5 ps (sign-off +22.5 ps), hold +19.0 ps (sign-off +19.0 ps)
  btb_shift_tt.sdc at tt: setup +108.6 ps (sign-off +108.6 ps), hold +13.2 ps (sign-off +13.2 ps)
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 95 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 95 unloaded drivers without parasitics
  B0
  btb.lef: 270 signal pins, supplies on M9, L over 76.6% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 32683 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 90 unloaded drivers without parasitics
  btb_func_ff.sdc at ff: setup +304.4 ps (sign-off +304.4 ps), hold +5.9 ps (sign-off +5.9 ps)
  btb_func_ss.sdc at ss: setup +27.0 ps (sign-off +27.0 ps), hold +21.5 ps (sign-off +21.5 ps)
  btb_func_tt.sdc at tt: setup +231.4 ps (sign-off +231.4 ps), hold +13.2 ps (sign-off +13.2 ps)
  btb_physical.v: 88113 cells, 55430 physical only
  btb_shift_ff.sdc at ff: setup +5246.5 ps (sign-off +5246.5 ps), hold +5.9 ps (sign-off +5.9 ps)
  btb_shift_ss.sdc at ss: setup +5066.0 ps (sign-off +5066.0 ps), hold +21.5 ps (sign-off +21.5 ps)
  btb_shift_tt.sdc at tt: setup +5182.9 ps (sign-off +5182.9 ps), hold +13.2 ps (sign-off +13.2 ps)
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 90 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 90 unloaded drivers without parasitics
  C0
  btb.lef: 270 signal pins, supplies on M9, L over 76.6% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 32131 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 91 unloaded drivers without parasitics
  btb_func_ff.sdc at ff: setup +240.5 ps (sign-off +240.5 ps), hold +8.4 ps (sign-off +8.4 ps)
  btb_func_ss.sdc at ss: setup +68.9 ps (sign-off +68.9 ps), hold +27.6 ps (sign-off +27.6 ps)
  btb_func_tt.sdc at tt: setup +191.2 ps (sign-off +191.2 ps), hold +15.9 ps (sign-off +15.9 ps)
  btb_physical.v: 92623 cells, 60492 physical only
  btb_shift_ff.sdc at ff: setup +5241.6 ps (sign-off +5241.6 ps), hold +8.4 ps (sign-off +8.4 ps)
  btb_shift_ss.sdc at ss: setup +5053.8 ps (sign-off +5053.8 ps), hold +27.6 ps (sign-off +27.6 ps)
  btb_shift_tt.sdc at tt: setup +5174.9 ps (sign-off +5174.9 ps), hold +15.9 ps (sign-off +15.9 ps)
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 91 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 91 unloaded drivers without parasitics

``make handoff-check-bad`` then saw the comparison fail on B0's functional
constraints at SS without their derates (+81.5 against +27.0 ps), on a
missing sign-off report, and on A0's report given for B0's layout.

What was not run or not checked:

* lock is not applicable in the clone. It passed in the project's own
  checkout on every whole run of C0 (``signoff_c0_d3ffe1b.txt``).
* The hand-off views are read back by the timer and the router, and the
  abstract is placed in an empty top, but no top-level net was routed to the
  block, and the LEF abstract cannot show the notch to a placer
  (Appenzell-BTB integration notes, Hand-off views).
* The Liberty views and every figure on an SRAM path rest on the SRAMs'
  typical-only views, so they are estimates there. The Liberty arcs were read
  back but not compared with sign-off.
