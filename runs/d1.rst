=====================================
Revision D1, a metal-only ECO on D0
=====================================

D1 adds ``CTRL.ALT_DISABLE`` to D0 by rewiring D0's spare cells on its final
database (Appenzell-BTB design specification, Metal-only ECO). The RTL and
bench change is ``eco/eco3.patch`` on a copy of D0's, and the layout change
is ``flow/d1_eco.tcl`` under the ``d1`` flow variant, at 4 threads.

Budget from D0
==============

The ECO stage times D0's database before it edits anything, with parasitics
extracted from the routed wires. These are its first lines
(``d1_eco_paths.rpt``)::

  D0    counter to select            slow max slack   360.1 ps
  D0    counter to select            fast min slack   116.6 ps
  D0    pwdata2 to CTRL bit 2        slow max slack  5339.9 ps
  D0    pwdata2 to CTRL bit 2        fast min slack    14.6 ps
  D0    worst setup slack 29.2 ps, worst hold slack 3.8 ps

The counter-to-select path runs from ``u_update.use_alternate_q[3]``
through its select-side loads. The hold path from ``apb_pwdata[2]`` into
``CTRL`` bit 2 is the nearest one that D0 has to the new bit's, since
``apb_pwdata[3]`` only reaches the core request register there.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 1
     - The script stopped before any edit: the flow's utilities were not
       sourced.
   * - 2
     - Edits and routing done. The report stopped on the crossing, which
       has a maximum delay and no hold check, and the D0 figures had been
       timed before the extraction reached the timer.
   * - 3
     - Closed. All new paths met at both corners.
   * - 4
     - The crossing's buffer taken beside the new register rather than
       beside ``u_apb.region_block_q``, and the extraction passed through a
       SPEF file. The layout of record.

The change closed on spares alone in the first attempt that ran through, so
no further design attempt was needed.

New paths
=========

::

  ECO   pwdata3 to CTRL bit 3        slow max slack  5298.5 ps
  ECO   pwdata3 to CTRL bit 3        fast min slack    26.6 ps
  ECO   CTRL bit 3 to read data      slow max slack  9791.2 ps
  ECO   CTRL bit 3 to read data      fast min slack    47.0 ps
  ECO   first to second stage        slow max slack   782.9 ps
  ECO   first to second stage        fast min slack    27.7 ps
  ECO   synchronized bit to select   slow max slack   339.4 ps
  ECO   synchronized bit to select   fast min slack   123.7 ps
  ECO   counter to select            slow max slack   307.3 ps
  ECO   counter to select            fast min slack   136.9 ps
  ECO   crossing to first stage      slow max slack   694.7 ps
  ECO   worst setup slack 29.2 ps, worst hold slack 3.8 ps

The gate costs the counter's select branch 52.8 ps at SS, of 360.1 ps. The
hold slack from ``apb_pwdata[3]`` is +26.6 ps without any hold buffer, so the
APB group's spare buffers were not needed.

Spares used
===========

Each spare is the free one of its kind nearest to the logic it joins. The
distance is to the farthest cell on the nets it now drives or reads, scan
links aside (``d1_eco_changes.rpt``).

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Farthest joined cell
     - Role
   * - ``spare_apb_flop_0``
     - SDFHx1
     - 17.44, 112.86
     - 30.1 um
     - ``CTRL.ALT_DISABLE``, held inverted
   * - ``spare_apblogic0_ao22_0``
     - AO22x1
     - 7.13, 94.77
     - 29.4 um
     - write mux
   * - ``spare_apblogic0_nand2_0``
     - NAND2x1
     - 5.40, 94.77
     - 30.1 um
     - APB reset into the register's D
   * - ``spare_apblogic1_buf_0``
     - BUFx2
     - 14.90, 114.75
     - 111.1 um
     - drives the crossing
   * - ``spare_apblogic1_nand2_0``
     - NAND2x1
     - 14.90, 115.02
     - 9.6 um
     - read term
   * - ``spare_apblogic1_oai22_0``
     - OAI22x1
     - 15.77, 115.02
     - 5.5 um
     - read term, as a NAND2
   * - ``spare_apblogic1_nor2_0``
     - NOR2x1
     - 14.58, 114.75
     - 2.0 um
     - read term
   * - ``spare_apblogic1_ao22_0``
     - AO22x1
     - 16.31, 115.02
     - 29.4 um
     - ORs the bit into ``PRDATA`` bit 3's D
   * - ``spare_select2_flop_0``
     - SDFHx1
     - 45.14, 35.37
     - 2.8 um
     - synchronizer, first stage
   * - ``spare_select2_flop_1``
     - SDFHx1
     - 45.74, 35.91
     - 2.8 um
     - synchronizer, second stage
   * - ``spare_select2_nand2_0``
     - NAND2x1
     - 47.41, 36.18
     - 111.1 um
     - core reset into the first stage
   * - ``spare_select2_oai22_0``
     - OAI22x1
     - 47.95, 35.37
     - 26.9 um
     - core reset into the second stage, as a NAND2
   * - ``spare_select2_nor2_0``
     - NOR2x1
     - 47.30, 35.37
     - 54.7 um
     - the gate on counter bit 3's select branch

The NOR2 sits 1 um from the counter flop, and its output runs to the two
select-side loads near x 100 um that the counter bit's inverter drove before.
The 111 um crossing runs from the APB group to the synchronizer beside the
counter, under the crossing's maximum delay of one core period.

Bench
=====

``eco/eco3.patch`` adds ``alt_disable`` to the run
``+test=phase_change,use_alternate,alt_disable`` and ``alt_disable_resets``
to ``+test=apb_reset,region_block_resets,alt_disable_resets``, and extends
``apb_regs`` with bit 3. On D1's RTL the bench passes all 12 runs, with 100%
of lines and branches, and D1's sign-off catches 30 of 30 mutants and 20
of 20 in control logic, ``region_multi`` included. Broken copies of D1's RTL, in a scratch folder and not kept,
each failed the new tests:

.. list-table::
   :header-rows: 1

   * - Change to the RTL copy
     - Result
   * - Gate removed
     - ``alt_disable`` fails: the model flags the delivered target in
       mid-traffic, and the directed check fails with the counter at 8
   * - Synchronizer bypassed
     - ``alt_disable`` fails on the cycle of effect, two and one cycles
       early, both ways
   * - Counter held while the bit is set
     - the directed check fails (old target taken, counter at 5)
   * - Bit 3 left out of the read-back
     - the read-back fails in all three runs
   * - Reset of the APB register removed
     - the first ``CTRL`` read after ``presetn`` gives 0xB where 0x3 is
       expected

A missing reset on the new synchronizer cannot be seen by a lookup, since no
lookup runs in the reset sequence, and the mid-traffic part alone would miss
a held counter, which the directed part catches.

Results
=======

- The equivalence checker proves D1's final netlist equal to D1's patched
  RTL (``make d1-equivalence``). Its registers are free, not paired by
  name, so the spare flops need no RTL name.
- ``make d1-spares`` passes: the 13 spares used are listed with their new
  nets, and the other 527 are still tied and open.
- ``make d1-masks`` finds 12 of 43 GDS layers changed, M2 to M7 and V1 to V6.
  M1, V0, the base layers, and V7, M8, V8 and M9 are unchanged.
- D1's whole sign-off with ``--record`` passed (29 checks): setup +48.5 ps
  at SS, hold +6.2 ps at FF, port-register skew 27.0 ps, drop 1.88%. Its
  frozen check found 0 changes in the base layers, ports, pins, pin order,
  outline, clock tree and the M8, V7, V8 and M9 wiring, with 0 cells added,
  moved, removed or resized and 29 nets rerouted.
