=========================================
ECO 1 trial on the placed A0 database
=========================================

ECO 1 delivers the alternate hit's target instead of the provider's when the
provider entry is newly allocated (useful bit clear, confidence 0) and bit 3
of a 4-bit use-alternate counter in the update engine is set. We wrote it as
an RTL patch, ran the testbench on it, and brought it into a copy of the
placed A0 database (``3_place.odb`` of the flow run on the RTL of b45a8f8,
which is unchanged since) to see whether the frozen design leaves room for
it. Timing is at the slow corner with the flow's constraints, 5% OCV, 10% on
the SRAM views, ideal clocks and placement wire estimates, as in the placed
run.

The patch
=========

``eco/eco1.patch`` changes three files of the RTL. ``make eco1-rtl`` applies
it to a copy in ``build/eco1/rtl``, and the copy lints clean with
``verilator -Wall`` (``make eco1-lint``).

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``btb_select``
     - Newly-allocated chain over the tables beside provider choice, the
       alternate one-hot select, a 2:1 mux in front of the delivered select,
       and metadata bits 90 (alternate used) and 91 (provider and alternate
       targets equal), with two more S2/S3 registers
   * - ``btb_update_engine``
     - Use-alternate counter (reset 8, saturating), trained on taken updates
       whose provider was newly allocated and had an alternate with another
       target: up when the delivered alternate was right, down when the
       delivered provider was right. Bits 91:90 and the alternate's presence
       are kept in U2 (three registers) and the decision in U3 (two)
   * - ``btb``
     - Counter bit 3 to the select

The patch adds 11 registers. A full synthesis of the patched RTL gives 26,789
cells against 26,528 for A0 (+31.8 um2), and its layout estimate still meets
the clock (3 ps to spare, against 1 ps for A0).

Bench
=====

``make eco1-bench`` ran the 12 tests of the testbench (commit 8c461c7) once on
the patched RTL. The same bench passes all 12 on A0.

.. list-table::
   :header-rows: 1

   * - RTL
     - Passing tests
     - First mismatch
   * - A0
     - 12 of 12
     -
   * - ECO 1
     - 5 of 12
     - ``workload``, cycle 1907, ``pred_target``
   * - ECO 1, counter held at 7 (build-folder variant)
     - 12 of 12
     -

The seven failing tests all stop first on ``pred_target``. Since the counter
resets to 8, the alternate is used from the first lookup that finds a newly
allocated provider with an alternate hit of another target. In ``workload``
that is a provider in T1 with its alternate in T0, delivered at cycle 1907,
and the reference model, which knows nothing of ECO 1, expects the provider's
target. For the variant we set the counter's reset value to 7 and removed the
up step in a copy of the patched RTL (``build/eco1/held``). ``core_reset``,
``apb_reset``, ``stale_tag`` and ``apb_regs`` pass with the full patch.

Method
======

``make eco1-trial`` runs the steps below in ``build/eco1`` with 4 threads.

#. The patched RTL is synthesized with the project's script
   (``make eco1-synth``).
#. ``scripts/eco_patch.py`` patches the placed A0 netlist towards that
   netlist. Both are simulated on 16,384 patterns, drawn by register, macro
   pin and port name and biased towards tag hits, newly allocated entries and
   equal targets. The nets of A0 that carry a provider select (13 of them,
   with buffered copies) are found by their values. Every gate that they reach
   gets a delivered version where a delivered-side endpoint needs one: it is
   rewired in place when only that side reads it, and duplicated when both
   sides do. The new logic is copied from the new netlist, and each copy stops
   at a net that A0 already carries. The result matches the new netlist at
   every register, macro pin and output on two further pattern sets.
#. A copy of ``3_place.odb`` takes the patched netlist through the router's
   netlist update, and the changed cells are legalized with every unchanged
   A0 cell locked. Macros, pins and the grid stay as they are.
#. The S2 paths are timed, then repaired once with every unchanged A0 cell
   held and locked, and timed again.

``make eco1-equivalence`` then proved the repaired netlist equal to the
patched RTL (verdict EQUIVALENT, scan enable at 0).

Results
=======

S2 is taken from the ten table macros to the D pins of ``u_select.s3_*`` and
``u_history.history_q``. A0 cells count as moved when their place changed.
The limits for the real ECO are 150 cells added and 400 moved.

.. list-table::
   :header-rows: 1

   * - Stage
     - S2 slack (ps)
     - Worst slack (ps)
     - Cells added
     - Cells removed
     - A0 cells moved
     - Cell area (um2)
   * - A0 placed
     - +81.6
     - +40.5
     -
     -
     -
     - 4,876.8
   * - ECO 1 legalized
     - -557.8
     - -557.8
     - 366
     - 2
     - 43
     - 4,923.3
   * - ECO 1 repaired, A0 held
     - +2.1
     - +2.1
     - 855
     - 2
     - 40
     - 4,973.8
   * - Without bit 91, legalized
     - -590.6
     - -590.6
     - 134
     - 16
     - 0
     - 4,891.1
   * - Without bit 91, repaired
     - -12.1
     - -12.1
     - 378
     - 16
     - 0
     - 4,917.8

The last two rows are a build-folder variant with ``target_equal`` tied low,
to separate the cost of bit 91. The 43 moved cells are A0 cells that the
netlist update rebuilt under their old names beside their new loads. The
repair also resized 3 held cells in place. After the repair the pointer
registers are the worst S2 group (+2.1 ps), bit 91 has +39.2 ps and the
history push +47.5 ps.

The 363 cells of the gate-level patch split as follows.

.. list-table::
   :header-rows: 1

   * - Logic
     - Cells
   * - Bit 91: provider and alternate target selects (2 x 23 bits) and compare
     - 233
   * - Delivered select muxes, alternate select, newly-allocated chain, bit 90
     - 37
   * - Delivered offset bits 3:1 and the history push
     - 23
   * - Update engine logic
     - 35
   * - New registers
     - 11
   * - A0 cells duplicated for both sides
     - 16
   * - Inverters on matched nets
     - 8

Worst path of the changed logic
-------------------------------

Before repair, the worst path runs from the T0 macro through the way-hit
logic of A0 into the copied alternate and newly-allocated chains, the mux and
the A0 pointer AND-OR::

     2   14.5   13.2  239.8  239.8 v u_table_t0_w0.u_ram/rd_out[32] (fakeram7_256x34)
     6   20.3  260.0  141.0  479.1 ^ _15444_/Y (AND5x1_ASAP7_75t_L)
     4   18.6  232.9  167.1  646.2 v _15461_/Y (INVx1_ASAP7_75t_L)
     1    5.9   67.0  137.7  783.8 v eco1_n_16320_/Y (OR4x1_ASAP7_75t_L)
    11   16.0   78.8   68.8 1001.1 v eco1_n_16328_/Y (OR3x2_ASAP7_75t_SL)
    10   19.6  244.8  131.7 1132.8 ^ eco2635/Y (INVx1_ASAP7_75t_L)
     6    7.8   40.6   54.6 1305.9 v _19392_/Y (AND2x2_ASAP7_75t_SL)
    62   39.2   58.2   48.3 1354.2 v rebuffer1195/Y (BUFx6f_ASAP7_75t_SL)
     1    2.9   37.5   60.1 1568.4 v _19706_/Y (AO331x1_ASAP7_75t_L)
                            1569.3   data arrival time
                            -557.8   slack (VIOLATED)

Two things cost the time. The way-hit gates of A0 were sized for their own
few loads and now also drive the copied chains across the S2 logic, which
gives slews of 230 to 260 ps. The copied chains then add eight levels between
the way-hit logic and the delivered select. After the held repair the worst
S2 path is::

     1   10.0   11.2  239.8  239.8 v u_table_t4_w0.u_ram/rd_out[32] (fakeram7_256x34)
     2    3.6   32.9   33.9  412.6 v _15428_/Y (AND5x1_ASAP7_75t_SL)
     1    8.4   40.6   33.0  567.9 ^ rebuffer1181/Y (BUFx3_ASAP7_75t_L)
     6   10.5   25.1   39.1  677.7 v remap3130/Y (OR2x6_ASAP7_75t_SL)
     2    7.2   23.1   27.9  756.7 v _19402_/Y (AND2x4_ASAP7_75t_SL)
    23   13.4   16.7   27.2  783.9 v rebuffer2751/Y (BUFx12f_ASAP7_75t_SL)
     1    2.5   33.4   60.9 1008.4 v _20418_/Y (AO331x1_ASAP7_75t_L)
                            1009.1   data arrival time
                               2.1   slack (MET)

with about 190 ps from the provider select (``rebuffer1181``) to the gated
delivered select (``_19402_``), and a serial chain of four AO cells (225 ps)
in the A0 pointer AND-OR behind it.

What this means for RTL freeze
==============================

The 150 ps that the plan keeps in S2 for ECO 1 is not there. A0 has +81.6 ps
from the macros at placement, and +71.1 ps on the pointer registers from
``lkp_restart`` through ``s2_live``. ECO 1 as planned needs 366 cells before
any repair, and after a repair that adds 489 buffers it still ends at +2.1 ps,
with routing and the clock tree still to come. The moved cells (43) are well
inside their limit, but the added cells and the S2 reserve are not. We
propose these RTL changes in A0 before freeze. None of them was tried here.

* Build bit 91 in A0. A second one-hot, the other hit's select, is kept apart
  like the delivered select and driven by the alternate chain, and A0 writes
  bit 91 as "delivered target equals the other hit's target", which in A0 is
  the same as the planned field. ECO 1 then muxes a second one-hot instead of
  building two 23-bit target selects and a compare (233 of the 363 cells),
  and the compare is timed and closed with A0.
* Build the alternate one-hot and the newly-allocated chain in A0, and write
  bit 90 as "provider newly allocated with an alternate hit". ECO 1 then only
  ands bit 90 with the counter bit and drives the two muxes from it, which
  leaves the counter, the training registers and about 25 gates, roughly 70
  cells in all, and one mux level in S2. The A0 update engine ignores both
  bits.
* Recover S2 in A0. The pointer AND-OR over the ten ways is a serial chain of
  four AO cells behind a 62-load buffer. A balanced tree, and the
  ``s2_live`` and ``predict_enable`` gating moved off the select, should give
  back most of the reserve.

The first two change what A0 writes into the reserved metadata bits, so the
specification's metadata table changes with them.

Not checked
===========

* The clock tree, propagated clocks, hold, the fast corner, routing and DRC.
  The real ECO runs on the routed database, where the new cells also need
  routes through the crowded S2 area.
* Scan. The 11 new registers are stitched behind ``u_select.s3_meta_q[89]``
  and ``u_update.u3_first_tag_q[6]``, but no shift was simulated.
* The sign-off run, and the limits of a sign-off configuration for the ECO.
* Two points of the function that we leave to the architects. The counter
  moves only on a right delivery, so when the alternate is used and misses
  it is never trained down, and with the provider in T4 or allocation off it
  can stay at 8 or above while the alternate keeps missing. And the provider
  write is rebuilt from the stored target, so a right delivery of the
  alternate writes the alternate's target into the provider entry, with its
  confidence raised and its useful bit set.

Second trial, on the A0 provisions
==================================

We changed A0 along the lines above and ran the trial again on a fresh
placement of it, with the patch reduced to what ECO 1 still has to add. The
RTL changes (commit f481f60) are all in ``btb_select``:

* The alternate select, a one-hot over the ten ways, is built beside the
  provider select, and so is a newly-allocated chain over the tables. Bit 90
  is written as "provider newly allocated with an alternate hit".
* Bit 91 comes from ten table-pair compares of the offset and pointer of the
  way each table would provide from. They are registered into S3, where the
  provider and alternate tables of the metadata word pick one, so the compare
  never reads the delivered select and is not in S2.
* Each way's pointer is split into an 8-line and a 16-line one-hot before the
  select, and one AND per entry joins the two halves with ``s2_live`` and
  ``predict_enable``. A select line then drives 24 pointer loads instead of
  128, and the lookup gating sits beside the halves, not behind them.

A first placement of this RTL gave only +53.2 ps on the pointer registers,
and the trial on it showed the ECO 1 mux control arriving about 150 ps after
the provider select. In A0 only metadata registers read the newly-allocated
chain and the alternate table, so the synthesis built them for area. The
constraints now hold those paths to 620 ps from the table macros (commit
5966de4), and the figures below are from a placement with that bound.

The patch (commit 545f50c) now adds the use-alternate counter, its training
and a 2:1 mux in front of the delivered select. The mux control, counter bit
3 and the prebuilt bit 90, is also written into bit 90, so that the training
knows which target was delivered. The provider's confidence and useful bit
and the alternate table tell it which lookups to train on.

Function
--------

The 12 bench runs pass on the changed A0 with the bench unchanged, so the
predictions, history pushes and ports are as before. ``verilator -Wall``
lints the design and the patched copy clean.

The mutant check caught 27 of the 30 mutants drawn over all modules and 20
of the 20 in control logic. The main line stood at 27 of 30. The three
survivors are a constant bit in the region hand compare
(``btb_update_engine.sv:243``), ``lower_hit[3]`` inverted in the alternate
chain (``btb_select.sv:125``) and a stuck ``low_found`` in the region search
tree (``btb_update_engine.sv:269``). The alternate chain feeds only metadata
that the A0 update engine does not read, so no port shows the second one.
The constraint change does not touch the RTL, and the check was not run
again after it.

Placed A0
---------

The main line is the run of the first section. The changed A0 was
synthesized and placed with 4 threads.

.. list-table::
   :header-rows: 1

   * - Group
     - Main line (ps)
     - Changed A0, first placement (ps)
     - Changed A0 with the bound (ps)
   * - Pointer registers
     - +81.6
     - +53.2
     - +135.7
   * - History push
     -
     - +56.9
     - +134.4
   * - Table-pair compares (bit 91)
     -
     - +176.4
     - +92.0
   * - Bit 90 against its 620 ps bound
     -
     -
     - +15.9
   * - ``lkp_restart`` to the pointer registers
     - +71.1
     - +203.1
     - +241.8
   * - Update search (``u3_right_q``)
     - +40.5
     - +4.8
     - +22.3
   * - Pointer registers to ``pred_target`` (S3a)
     -
     - +44.2
     - +40.9
   * - Synthesized cells
     - 26,528
     - 26,554
     - 26,585

S2 on the clock is now +92.0 ps (the table-pair compares), from +81.6 ps, and
the pointer registers and the history push, which ECO 1 lengthens, have
+135.7 and +134.4 ps. The worst path of the design is the bit 90 bound at
+15.9 ps, and the worst path on the clock is
the update engine's region search, which no part of this change touches. It
moved from +66.3 to +4.8 ps across the five placements we made of versions
of this change, three of which were not committed, so one placement is a
weak measure of a change of this size.

ECO 1 on the changed A0
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - S2 slack (ps)
     - Cells added
     - A0 cells moved
     - Cell area (um2)
   * - A0 placed
     - +92.0
     -
     -
     - 4,868.9
   * - ECO 1 legalized
     - -308.9
     - 93
     - 6
     - 4,880.0
   * - ECO 1 repaired, A0 held
     - -116.8
     - 109
     - 6
     - 4,881.8

The gate-level patch copies 111 cells and removes 6: the 9 new registers,
the counter and training logic (37), the delivered select muxes and their
control (23), two gates for bit 90, 28 A0 cells duplicated for both sides
and 12 inverters on matched nets. The bit 91 compares are untouched and
keep +89.8 ps. The patched netlist matches the synthesized patched RTL at
every register, macro pin and output on both check sets.

Before repair, the worst S2 path runs from the provisions of A0 through the
copied mux logic into the A0 pointer AND-OR::

     2   15.7  172.7   90.7  537.6 ^ _20792_/Y (AO32x1_ASAP7_75t_SL)
     1    0.8   23.4   77.5  615.1 ^ eco1_n_16233_/Y (OA331x1_ASAP7_75t_SL)
     8    8.8   44.0   51.9  700.6 v eco1_n_16239_/Y (OA21x2_ASAP7_75t_SL)
     8    9.3  119.0   64.6  765.2 ^ eco3104/Y (INVx1_ASAP7_75t_L)
     1    0.9   15.9   60.7  825.9 v eco1_n_16247_/Y (XNOR2x2_ASAP7_75t_L)
     9   12.3   53.4   42.4  868.3 v eco1_n_16249_/Y (AND2x2_ASAP7_75t_SL)
     4    8.5   44.6   55.7  924.0 v _18768_/Y (AND2x2_ASAP7_75t_L)
     1    1.3   23.5   59.1  983.1 v _20487_/Y (AO332x1_ASAP7_75t_L)
     1    1.2   24.2   47.5 1054.2 ^ _20489_/Y (OA331x1_ASAP7_75t_L)
     1    2.0   33.8   46.2 1100.4 ^ _20490_/Y (OA331x1_ASAP7_75t_L)
     1    0.6   22.2   39.3 1186.3 ^ _20491_/Y (OA331x1_ASAP7_75t_L)
     2    4.3   32.9   34.8 1221.1 ^ _20493_/Y (AO21x2_ASAP7_75t_L)
    15   17.9   42.2   39.3 1260.4 ^ rebuffer2896/Y (BUFx6f_ASAP7_75t_L)
     1    7.2   79.4   47.8 1308.2 v _20499_/Y (NOR2x1_ASAP7_75t_L)
                            -308.9   slack (VIOLATED)

The repair added 16 buffers, resized 93 cells and stopped, judging the
target out of reach. It brought this path to -116.8 ps, and the history
push to -53.8 ps.

ECO 1 now fits in cells (93 of 150) and in moved cells (6 of 400), but not
in S2. Two causes remain:

* The one mux of the RTL becomes five levels in the patch (``eco1_n_16233_``
  to ``eco1_n_16249_``, 330 ps before repair). The patch copies the mux as
  the synthesis of the patched RTL built it, and that netlist has no net
  that carries the alternate select for every way, so part of the select is
  rebuilt behind the mux control.
* Behind the delivered select the pointer AND-OR is still a serial chain of
  five AO and OA cells. The synthesis rebuilt the paired tree of the RTL as
  a chain, because A0 alone has slack to spare there.

Next we would give the trial's patch the prebuilt alternate select as nets
to reuse, keep the pointer tree through synthesis, and let the ECO repair
run on to its end. These were not tried.

Not checked in the second trial
-------------------------------

* The equivalence of the trial's netlist with the patched RTL
  (``make eco1-equivalence``), which was run for the first trial only.
* The bench on the patched RTL. The reference model knows nothing of ECO 1,
  as before.
* Sign-off with the new bound in the constraints, the clock tree, hold,
  routing and scan, as in the first trial.

Third trial, on the frozen A0
=============================

The second trial left two causes, and the RTL of 69b9343 removes both.

* The delivered select, the alternate table one-hot and the newly-allocated
  flag carry a keep attribute, so they stay as named nets through synthesis
  and the patch finds them. The patched RTL also keeps the provider select,
  so that the synthesis of ECO 1 has a net with the provider select's value
  in front of its mux, and the patch stops there.
* The offset, pointer and pointer halves are first selected within each
  table, and the five table results are kept nets ORed as a tree. Synthesis
  can no longer chain the ways in the order in which their A0 selects
  settle.

With ECO 1 in, bit 90 carries the mux control, so the trial takes the A0
bound on bit 90 and the alternate table off after the netlist change
(commit 3613841). Synthesis and placement used 8 threads, the trial 4.

.. list-table::
   :header-rows: 1

   * - Group
     - A0 placed (ps)
     - ECO 1 legalized (ps)
     - ECO 1 repaired, A0 held (ps)
   * - Pointer registers
     - +133.0
     - -121.0
     - +43.0
   * - History push
     - +106.0
     - -81.9
     - +54.1
   * - Metadata registers
     - +8.4 (bit 90 bound)
     - -39.1
     - +97.0
   * - Table-pair compares (bit 91)
     - +102.6
     - +94.9
     - +148.8
   * - Worst, whole design
     - +8.4
     - -121.0
     - +30.9
   * - Cells added
     -
     - 77
     - 89
   * - A0 cells moved or removed
     -
     - 0
     - 0
   * - Cell area (um2)
     - 4,873.1
     - 4,883.2
     - 4,883.8

A0 synthesizes to 26,695 cells. The patch copies 94 cells and removes 3,
and the router's netlist update keeps 17 of the copies under the names of
A0 cells that it replaces in place, which is why the trial counts 77. The
repair adds 12 buffers and resizes new cells. The patched netlist matches
the synthesized patched RTL at every register, macro pin and output on both
check sets.

A run of the same trial with a patched RTL that does not keep the provider
select added 115 cells after repair and ended at +56.6 ps. Its patch rebuilt
the provider chain behind the mux from the way hits (73 cells), because that
synthesis folded the provider select into the mux. We kept the smaller
patch. ``make eco1-equivalence`` proved the repaired netlist of each run
equal to its patched RTL (EQUIVALENT, scan enable at 0).

After the held repair the worst S2 path runs through the newly-allocated
flag and the mux control into the A0 pointer tree::

     2    4.9   31.7   30.2  539.4 ^ _20734_/Y (OA21x2_ASAP7_75t_SL)
     3    4.2   17.2   26.3  565.7 ^ eco1_n_12419_/Y (AND2x4_ASAP7_75t_SL)
     8    8.0   20.3   12.7  578.3 v rebuffer3123/Y (INVx4_ASAP7_75t_SL)
    28   30.0   65.0   47.9  626.3 v eco1_n_12444_/Y (AND2x4_ASAP7_75t_SL)
     4    7.3   39.0   54.0  680.2 v _20160_/Y (AND2x2_ASAP7_75t_L)
     1    6.0   41.5   70.4  750.7 v _20406_/Y (AO33x2_ASAP7_75t_L)
     1    2.0   30.1   58.5  809.1 v _20407_/Y (OR4x1_ASAP7_75t_L)
     1    2.6   42.9   27.2  836.3 ^ _20408_/Y (OAI21x1_ASAP7_75t_L)
    16   21.8  141.6   80.4  916.7 ^ rebuffer2961/Y (BUFx2_ASAP7_75t_L)
     1    2.0   53.3   49.6  966.3 v _20424_/Y (NOR2x1_ASAP7_75t_L)
                              43.0   slack (MET)

ECO 1 now fits: 89 cells added of 150, none moved of 400, and S2 keeps
+43.0 ps at placement. The A0 pointer registers keep +133.0 ps and the
history push +106.0 ps, so the plan's 150 ps is not there in full, and ECO 1
costs about 90 ps of it. We take this as room enough to freeze the RTL.

Not checked in the third trial
------------------------------

* The clock tree, hold, the fast corner, routing and scan of the patched
  netlist. The real ECO runs on the routed database, where routing and hold
  buffers on the new nets still count against the 150 cells.
* The bench on the patched RTL, whose reference model knows nothing of ECO 1.
