===========
Release 1.5
===========

Release 1.5 is revisions A0, B0, D0, D1, E0, F0 and F1 and speed grade C0 at
621483e, with the documents and run records of the commits that follow it.
It adds F1 to release 1.4. E0 and F1 in this release are built without the
port fixes that later commits make in both (design specification, Revisions
without the port fixes, and ``port_fixes.rst``).

In a clean clone of 621483e with an empty build folder, one ``make signoff``
rebuilt A0, ECO 1, B0, C0, D0, D1, E0, F0 and F1 and gave SIGNOFF PASS on
all nine with the record check, and every project check passed
(``signoff_621483e.txt``, 89 checks, 123 min, with a second make in the same
clone building E0's, F0's and F1's layouts from the same commit at the same
thread counts). In the same clone ``make release`` then ran ``signoff run
--release`` on the nine layouts that run left (91 min), and ``make
handoff`` wrote the views of A0, B0, C0, D1, E0, F0 and F1, with D1's, E0's,
F0's and F1's spare lists, read them back and compared their timing with
sign-off, beside the release runs. signoff/pending is empty, so nothing was
open.

A0 to F0 rebuilt to release 1.4: the record check passed on all eight, and
their setup and hold are release 1.4's to the 0.1 ps. The final DEFs of all
nine equal, bit for bit, those of the clean run of 9bb3e4f, whose checksums
are below. That run had passed every sign-off, but its floorplan check of F1
failed on a fixed count of reference macros, which 38e4fc0 mended, and its
release runs did not all finish, so release 1.5 was not declared there.
F1's final DEF is that of the layout of record in ``f1.rst``.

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
     - 17 min
   * - ``btb_eco1`` (ECO 1)
     - SIGNOFF PASS, 29 passed
     - +45.5
     - +6.1
     - 9 min
   * - ``btb_b0`` (B0)
     - SIGNOFF PASS, 29 passed
     - +27.0
     - +5.9
     - 10 min
   * - ``btb_c0`` (C0)
     - SIGNOFF PASS, 28 passed
     - +68.9
     - +8.4
     - 10 min
   * - ``btb_d0`` (D0)
     - SIGNOFF PASS, 28 passed
     - +48.5
     - +6.1
     - 10 min
   * - ``btb_d1`` (D1)
     - SIGNOFF PASS, 29 passed
     - +48.5
     - +6.2
     - 11 min
   * - ``btb_e0`` (E0)
     - SIGNOFF PASS, 28 passed
     - +40.7
     - +8.9
     - 9 min
   * - ``btb_f0`` (F0)
     - SIGNOFF PASS, 28 passed
     - +48.2
     - +4.6
     - 7 min
   * - ``btb_f1`` (F1)
     - SIGNOFF PASS, 29 passed
     - +48.1
     - +4.6
     - 8 min

Not applicable in every run: lock (the clone has no locked folder beside it;
``signoff lock`` passes on all nine configurations in the project's
checkout), antenna (the kit has no antenna rules), rebuilt (no committed
view is compared), levels (the block is flat) and faults (no project fault
is listed). The configurations of A0, C0, D0, E0 and F0 freeze nothing.
Sign-off counts an extra bench only outside a release, so D0's, D1's, E0's,
F0's and F1's release runs count their mutants without ``region_multi``:
28 of 30 on D0, D1 and E0, as on ECO 1, B0 and C0 (A0 27 of 30), 29 of 30 on
F0 and F1, and 20 of 20 in control logic on every revision. The table is
written by ``scripts/release_table.py`` from the release log and reports.

Lines of the hand-off read-back (at 4 threads, beside the release runs),
with each worst slack beside sign-off's. All 84 setup and hold figures equal
sign-off's to the 0.1 ps. ``make handoff-spares`` copied the spare lists of
D1, E0, F0 and F1 into their views, with F1's spare reach at 17.93 um. The
unloaded drivers of D1, E0, F0 and F1 are mostly the open outputs of their
unused spare cells::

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
  D1
  btb.lef: 270 signal pins, supplies on M9, L over 76.6% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 33098 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 503 unloaded drivers without parasitics
  btb_func_ff.sdc at ff: setup +227.9 ps (sign-off +227.9 ps), hold +6.2 ps (sign-off +6.2 ps)
  btb_func_ss.sdc at ss: setup +48.5 ps (sign-off +48.5 ps), hold +22.1 ps (sign-off +22.1 ps)
  btb_func_tt.sdc at tt: setup +174.9 ps (sign-off +174.9 ps), hold +11.1 ps (sign-off +11.1 ps)
  btb_physical.v: 93067 cells, 59969 physical only
  btb_shift_ff.sdc at ff: setup +5246.7 ps (sign-off +5246.7 ps), hold +6.2 ps (sign-off +6.2 ps)
  btb_shift_ss.sdc at ss: setup +5042.3 ps (sign-off +5042.3 ps), hold +22.1 ps (sign-off +22.1 ps)
  btb_shift_tt.sdc at tt: setup +5176.7 ps (sign-off +5176.7 ps), hold +11.1 ps (sign-off +11.1 ps)
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 503 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 503 unloaded drivers without parasitics
  E0
  btb.lef: 270 signal pins, supplies on M9, L over 77.7% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 32691 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 637 unloaded drivers without parasitics
  btb_func_ff.sdc at ff: setup +222.6 ps (sign-off +222.6 ps), hold +8.9 ps (sign-off +8.9 ps)
  btb_func_ss.sdc at ss: setup +40.7 ps (sign-off +40.7 ps), hold +27.2 ps (sign-off +27.2 ps)
  btb_func_tt.sdc at tt: setup +165.2 ps (sign-off +165.2 ps), hold +15.4 ps (sign-off +15.4 ps)
  btb_physical.v: 84708 cells, 52017 physical only
  btb_shift_ff.sdc at ff: setup +5219.8 ps (sign-off +5219.8 ps), hold +8.9 ps (sign-off +8.9 ps)
  btb_shift_ss.sdc at ss: setup +5020.9 ps (sign-off +5020.9 ps), hold +27.2 ps (sign-off +27.2 ps)
  btb_shift_tt.sdc at tt: setup +5149.2 ps (sign-off +5149.2 ps), hold +15.4 ps (sign-off +15.4 ps)
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 637 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 637 unloaded drivers without parasitics
  F0
  btb.lef: 270 signal pins, supplies on M9, L over 77.9% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 21794 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 427 unloaded drivers without parasitics
  btb_func_ff.sdc at ff: setup +228.2 ps (sign-off +228.2 ps), hold +4.6 ps (sign-off +4.6 ps)
  btb_func_ss.sdc at ss: setup +48.2 ps (sign-off +48.2 ps), hold +16.7 ps (sign-off +16.7 ps)
  btb_func_tt.sdc at tt: setup +170.7 ps (sign-off +170.7 ps), hold +9.9 ps (sign-off +9.9 ps)
  btb_physical.v: 52342 cells, 30548 physical only
  btb_shift_ff.sdc at ff: setup +5222.8 ps (sign-off +5222.8 ps), hold +4.6 ps (sign-off +4.6 ps)
  btb_shift_ss.sdc at ss: setup +5012.4 ps (sign-off +5012.4 ps), hold +16.7 ps (sign-off +16.7 ps)
  btb_shift_tt.sdc at tt: setup +5147.0 ps (sign-off +5147.0 ps), hold +9.9 ps (sign-off +9.9 ps)
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 427 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 427 unloaded drivers without parasitics
  F1
  btb.lef: 270 signal pins, supplies on M9, L over 77.9% of the bounding box
  btb.lef: every signal pin has an access point
  btb.v: 21794 cells
  btb_ff.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ff.spef: 418 unloaded drivers without parasitics
  btb_func_ff.sdc at ff: setup +228.2 ps (sign-off +228.2 ps), hold +4.6 ps (sign-off +4.6 ps)
  btb_func_ss.sdc at ss: setup +48.1 ps (sign-off +48.1 ps), hold +16.7 ps (sign-off +16.7 ps)
  btb_func_tt.sdc at tt: setup +170.4 ps (sign-off +170.3 ps), hold +9.9 ps (sign-off +9.9 ps)
  btb_physical.v: 52342 cells, 30548 physical only
  btb_shift_ff.sdc at ff: setup +5222.8 ps (sign-off +5222.8 ps), hold +4.6 ps (sign-off +4.6 ps)
  btb_shift_ss.sdc at ss: setup +5012.4 ps (sign-off +5012.4 ps), hold +16.7 ps (sign-off +16.7 ps)
  btb_shift_tt.sdc at tt: setup +5147.0 ps (sign-off +5147.0 ps), hold +9.9 ps (sign-off +9.9 ps)
  btb_ss.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_ss.spef: 418 unloaded drivers without parasitics
  btb_tt.lib: arcs {Reg Clk to Q} 194 hold 112 setup 114 width 2 period 2 {min clock tree path} 2 {max clock tree path} 2
  btb_tt.spef: 418 unloaded drivers without parasitics

Checksums of the final DEFs of this run
(``build/flow/results/asap7/btb/VARIANT/6_final.def``), equal to those of
the clean run of 9bb3e4f::

  A0     base    e9cba0dbc9040c1c3d24e286050d1ac287b645b9
  ECO 1  eco1    28a926f0ca34ce0516fbd4888f7075289548819b
  B0     b0      b7ee10bea34d0b481d8e5e01475489d8a24f6f5c
  C0     c0_eco  a451abff2a170f85cba6f40c225b4b6227f822f1
  D0     d0      e15012721a6bf94edc993f4339660ab174498e29
  D1     d1      1c2cad5a53f9db9ced63108e1edeca1530f34a39
  E0     e0      3e20039d38cf3f5e7c1ff7634edc1c9ce225b3ea
  F0     f0      1d3da2ea7b4f68a8990fa8f12755cd563c864b75
  F1     f1      427e5ceb5b49af1f4e84561ae3f2741834d069e7
