=====================================
Revision F1, a metal-only ECO on F0
=====================================

F1 bounds the write queue's wait under F0's same-word rule with a forced
write slot (Appenzell-BTB design specification, Revision F1). The RTL and
bench change is ``f1/f1.patch`` on a copy of F0's, and the layout change is
``flow/f1_eco.tcl`` under the ``f1`` flow variant on F0's final database,
at 4 threads. The script's shared steps (tap check, spare choice, edits,
incremental routing, spare report) are in ``flow/eco_spares.tcl``, which
D1's ECO now sources too; D1's ECO rebuilt with it gives D1's final DEF and
reports bit for bit.

Budget from F0
==============

``make f1-budget`` runs the ECO script on F0's final database and stops
before the first edit, with parasitics extracted from the routed wires
(``f1_eco_budget.rpt``)::

  F0    plan to lkp_ready            slow max slack    80.0 ps
  F0    plan to lkp_ready            fast min slack    16.3 ps
  F0    plan to lookup allowed       slow max slack    47.8 ps
  F0    plan to lookup allowed       fast min slack    27.1 ps
  F0    head pointer, all loads      slow max slack    88.1 ps
  F0    head pointer, all loads      fast min slack    29.1 ps
  F0    early term to lkp_ready      slow max slack   185.4 ps
  F0    early term to lkp_ready      fast min slack    54.2 ps
  F0    early term to lookup allowed slow max slack    95.5 ps
  F0    early term to lookup allowed fast min slack    65.3 ps
  F0    clock at u_write_queue.head_q[0]$_SDFF_PP0_            276.1 ps
  F0    clock at spare_lookup0_flop_0                          290.0 ps
  F0    worst setup slack 29.1 ps, worst hold slack 4.6 ps

The lookup-allowed flop's worst path (+47.8 ps) runs from the update
engine's provider register through the credit count into the OA331 before
its D input, and is among F0's worst paths. A gate after the OA331 would
have put about 40 ps on it. The last gates before both D inputs are ANDs of
their inputs, so the force goes into the early input of each instead: the
AND3's C (+185.4 ps) for ``lkp_ready`` and the OA331's C1 (+95.5 ps) for the
lookup-allowed flop. This was settled from the budget before the first ECO
run.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 1
     - Edits and routing done, every new path met at SS, but the copy of the
       head pointer's bit 0, which took the pointer flop's QN directly, had
       +0.7 ps of hold at FF: its spare flop's clock comes 14 ps after the
       pointer's.
   * - 2
     - A spare BUFx2 of the same group drives the copy and the compare, so
       the pointer flop has one new load rather than two and the hold path
       gains a cell: +13.1 ps. The layout of record.

F0's spares made F1 in the second run, so no further attempt was needed.

Changed paths before and after
==============================

Routed slack from the ECO stage, at SS for setup and FF for hold
(``f1_eco_paths.rpt``). The "before" column is F0's database.

.. list-table::
   :header-rows: 1

   * - Path
     - F0
     - F1
   * - ``lkp_ready`` D, worst (credit count)
     - +80.0 / +16.3 ps
     - +79.9 / +16.3 ps
   * - Lookup-allowed D, worst (credit count)
     - +47.8 / +27.1 ps
     - +47.7 / +27.0 ps
   * - Early term of ``lkp_ready`` (through the new AO22)
     - +185.4 / +54.2 ps
     - +154.4 / +68.3 ps
   * - Early term of lookup-allowed (through the new AO22)
     - +95.5 / +65.3 ps
     - +53.0 / +81.1 ps
   * - Head pointer bit 0, every path through its QN
     - +88.1 / +29.1 ps
     - +77.1 / +13.1 ps
   * - Head pointer to the copy
     - new
     - +758.9 / +13.1 ps
   * - Head pointer to age bit 0
     - new
     - +693.5 / +46.2 ps
   * - Head pointer to ``lkp_ready``
     - new
     - +582.0 / +91.9 ps
   * - Copy to lookup-allowed
     - new
     - +551.6 / +73.9 ps
   * - Queue count to ``lkp_ready``
     - new
     - +383.7 / +119.3 ps
   * - Age bit 0 to age bit 1
     - new
     - +761.8 / +33.6 ps
   * - Age bit 1 to ``lkp_ready``
     - new
     - +687.9 / +65.4 ps
   * - Age bit 1 to lookup-allowed
     - new
     - +661.7 / +65.3 ps
   * - Plan bit 1 to lookup-allowed
     - new
     - +131.4 / +66.1 ps
   * - Design, worst
     - +29.1 / +4.6 ps
     - +29.1 / +4.6 ps

The new paths from registers keep 380 ps and more at SS, against the
budget's +340 to +520 ps (specification, Revision F1, Timing budget), and
the one from plan bit 1's next value keeps +131.4 ps. The early-term paths
lose 31 and 43 ps and end at +154.4 and +53.0 ps, above the budget's +140
and +50 ps and above their endpoints' worst. The pointer flop's paths lose
11 ps at SS for the buffer's wire.

The paths that the ECO must leave alone keep F0's routed slack exactly,
timed on both final layouts under F0's written constraints
(``make f1-drain-slack``)::

  f0: write queue registers        SS max slack    48.3 ps
  f0: write queue registers        FF min slack    30.4 ps
  f0: table write enables          SS max slack    65.1 ps
  f0: table write enables          FF min slack    81.6 ps
  f0: S3 registers after S2        SS max slack    63.1 ps
  f0: S3 registers after S2        FF min slack    25.1 ps
  f1: write queue registers        SS max slack    48.3 ps
  f1: write queue registers        FF min slack    30.4 ps
  f1: table write enables          SS max slack    65.1 ps
  f1: table write enables          FF min slack    81.6 ps
  f1: S3 registers after S2        SS max slack    63.1 ps
  f1: S3 registers after S2        FF min slack    25.1 ps

Worst paths at sign-off
=======================

On F1's hand-off views, which read back equal to sign-off to 0.1 ps
(``make stage-slack-f1``)::

  func at SS, worst setup: +48.1 ps from u_core_regs.event_q[4]$_SDFF_PP0_/QN to u_core_regs.updates_snap_q[30]$_SDFFE_PP0P_/D
  S3a at SS: +73.5 ps from u_select.s3_pointer_select_q[50]$_SDFF_PP0_/QN to pred_target[27]
  table write enable at SS: +72.1 ps from lkp_addr[2] to u_table_t4.u_ram/wen_in
  func at FF, worst hold: +4.6 ps from scan_in[7] to u_apb.request_wdata[4]$_SDFFE_PP0P_/SI
  shift at SS, worst setup: +5012.4 ps from apb_paddr[5] to u_apb.request_q$_SDFFE_PP0P_/D
  shift at FF, worst hold: +4.6 ps from scan_in[7] to u_apb.request_wdata[4]$_SDFFE_PP0P_/SI

These are F0's paths with F0's slack (``runs/f0.rst``, Worst paths at
sign-off). No new path is among the worst of either mode.

Spares used
===========

Each spare is the free one of its kind nearest to the logic it joins
(``make f1-spares``, ``f1_eco_changes.rpt``). The distance is from the
budget report, to the cell that the spare takes its input from or drives,
before routing.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Place (um)
     - Distance to what it joins
     - Role
   * - ``spare_lookup0_buf_0``
     - ``lookup0``
     - 36.29, 33.75
     - 13.6 um from the pointer flop
     - buffer of the pointer's QN
   * - ``spare_lookup0_flop_0``
     - ``lookup0``
     - 35.15, 34.02
     - 1.4 um from the buffer
     - copy of the pointer's bit 0
   * - ``spare_lookup0_xor2_0``
     - ``lookup0``
     - 37.21, 34.29
     - 1.5 um from the buffer, 2.3 um from the copy
     - pointer unchanged
   * - ``spare_lookup0_nand2_0``
     - ``lookup0``
     - 38.39, 34.29
     - 17.3 um from the queue-valid OR3, 1.2 um from the XOR2
     - ``head_kept`` inverted
   * - ``spare_lookup1_inv_1``
     - ``lookup1``
     - 44.23, 33.75
     - 6.4 um from the NAND2
     - ``head_kept``
   * - ``spare_lookup1_flop_0``
     - ``lookup1``
     - 42.28, 33.21
     - 5.0 um from the NAND2
     - age bit 0
   * - ``spare_lookup0_aoi22_0``
     - ``lookup0``
     - 37.85, 34.29
     - 5.5 um from age bit 0
     - age bit 1's next value, inverted, as a NAND2
   * - ``spare_lookup1_flop_1``
     - ``lookup1``
     - 43.47, 33.48
     - 6.4 um from the AOI22
     - age bit 1
   * - ``spare_lookup0_oai22_0``
     - ``lookup0``
     - 37.31, 33.75
     - 6.4 um from age bit 1
     - force, inverted, as a NAND2
   * - ``spare_lookup0_ao22_0``
     - ``lookup0``
     - 38.93, 34.29
     - 2.2 um from the OAI22, 3.7 um from the AND3
     - ``lkp_ready``'s early term AND the force
   * - ``spare_lookup0_inv_1``
     - ``lookup0``
     - 35.64, 34.29
     - 7.8 um from plan bit 1's flop
     - plan bit 1's next value, inverted
   * - ``spare_lookup1_ao22_0``
     - ``lookup1``
     - 44.55, 33.21
     - 10.0 um from the INV, 7.6 um from the OA331
     - lookup-allowed's early term AND (force inverted OR not Port)

The spare check passes on F1's final layout: 428 spare cells in 30 groups,
12 used, the rest tied and open, and every cell within 17.93 um of a group,
since every group keeps free cells. ``lookup0`` keeps a flop, an inverter,
a NOR2 and an XNOR2, and ``lookup1`` keeps all but its flops, an inverter
and its AO22. The next change near the slot plan would take its flops from
``update2`` (11.8 um from ``lkp_ready``'s flop) or ``update3``.

Masks
=====

``make f1-masks`` compares F0's and F1's GDS layer by layer. The layers
that differ, from its table (``build/f1/mask_changes.csv``)::

  M2     20/0   differs   0.7458 um2 of XOR in 71 shapes
  V1     21/0   differs   0.0240 um2 in 74
  V2     25/0   differs   0.0334 um2 in 103
  M3     30/0   differs   0.5116 um2 in 68
  V3     35/0   differs   0.0203 um2 in 47
  M4     40/0   differs   2.0242 um2 in 42
  V4     45/0   differs   0.0219 um2 in 38
  M5     50/0   differs   1.8915 um2 in 38
  V5     55/0   differs   0.0300 um2 in 39
  M6     60/0   differs   2.1464 um2 in 32
  V6     65/0   differs   0.0276 um2 in 27
  M7     70/0   differs   1.6291 um2 in 13

Twelve masks change, M2 to M7 and V1 to V6. M1, V0, every base layer, V7,
M8, V8 and M9, and every label and pin layer are F0's. The ECO stage rerouted
19 nets.

F1 against F0
=============

Every figure of F0's and F1's whole sign-offs in the clean ``make signoff``
of release 1.5 (a clean clone of 9bb3e4f) is in ``f1_figures.rst``, written
by ``scripts/compare_figures.py`` from the two runs' reports. The figures
that differ, apart from the simulators' run times:

.. list-table::
   :header-rows: 1

   * - Figure
     - F0
     - F1
   * - Setup at SS, func (ps)
     - +48.2
     - +48.1
   * - Setup at TT, func (ps)
     - +170.7
     - +170.4
   * - Hold at FF (ps)
     - +4.6
     - +4.6
   * - Port-register skew, mean insertion at SS (ps)
     - 26.0, 265.3
     - 26.0, 265.1
   * - Power at TT on the workload (mW)
     - 54.217
     - 54.220
   * - Registers
     - 4,156
     - 4,159, the three spare flops now in use
   * - Synthesized cells (each revision's own synthesis)
     - 18,125
     - 18,122
   * - Wire length (um), vias
     - 216,342, 262,734
     - 216,437, 262,822
   * - Timed endpoints
     - 23,622
     - 23,628
   * - Cells added, moved, removed, resized; nets rerouted
     - not measured
     - 0, 0, 0, 0; 19

Area, outline, utilization, drop (2.72% on VDD), the exceptions, the
crossings and the bench figures are equal.

Insertion delay of F0 against E0
================================

F0's mean ``core_clk`` insertion at the registers is 50.2 ps longer than
E0's at SS in their sign-offs (265.3 against 215.1 ps). ``make
clock-split-e0 clock-split-f0`` reads every register's clock path on the
final layouts at SS, pin by pin, and splits it into buffer levels, clock
gates and wire. Its means take every ``core_clk`` register rather than the
port registers, so they run higher than sign-off's, with the same
difference::

  E0: 6435 registers on core_clk, 3968 behind a clock gate
  E0: mean insertion 233.1 ps = buffers 178.9 + clock gates 19.3 + wires 35.0 + other cells 0.0
  E0: mean buffer levels 5.70, 31.4 ps a level
  F0: 4146 registers on core_clk, 1984 behind a clock gate
  F0: mean insertion 285.2 ps = buffers 240.2 + clock gates 14.3 + wires 30.8 + other cells 0.0
  F0: mean buffer levels 8.89, 27.0 ps a level

The whole difference lies in buffer levels. F0's clock gates cost 5.0 ps
less on the mean register, since fewer registers sit behind one, and its
wires 4.2 ps less on a smaller die, but its registers pass 3.2 more buffers,
which add 61.3 ps. By depth from the root::

  E0: depth  2:  6435 registers,   13 cells, mostly BUFx12f  cell  26.7 ps, wire after it   2.0 ps
  E0: depth  3:  6435 registers,   52 cells, mostly BUFx12f  cell  30.3 ps, wire after it   4.3 ps
  E0: depth  4:  6435 registers,  316 cells, mostly BUFx12f  cell  35.3 ps, wire after it   2.5 ps
  F0: depth  2:  4146 registers,   10 cells, mostly BUFx3    cell  24.4 ps, wire after it   0.2 ps
  F0: depth  3:  4146 registers,   11 cells, mostly BUFx3    cell  19.1 ps, wire after it   0.2 ps
  F0: depth  4:  4146 registers,   12 cells, mostly BUFx6f   cell  18.4 ps, wire after it   0.2 ps
  F0: depth  5:  4146 registers,   13 cells, mostly BUFx6f   cell  22.0 ps, wire after it   0.8 ps

Where E0's tree branches out at depths 2 to 4 (13, 52 and 316 cells), F0's
runs through four levels of 10 to 13 small buffers, each with well under a
picosecond of wire after it, so each of its ten trunks is a serial chain
that every register passes, 84 ps in all. The tree builder reports a
maximum level of 11 and path depths of 4 to 11 for F0, against 7 and 6 to 7
for E0 (``4_1_cts.log``, CTS-0017 and CTS-0102). The path of depth 4 is the
table macros': their clocks hang near the root through their read and write
gates, at 150 to 153 ps, where E0's tables hang on the register tree at
252 ps like its registers::

  F0: macro pin u_table_t0.u_ram/rclk         153.1 ps,  4 cells: BUFx16f BUFx4f ICGx1 BUFx12
  E0: macro pin u_table_t0_w0.u_ram/clk       252.0 ps,  6 cells: BUFx12f BUFx12f BUFx12f BUFx16f BUFx12f BUFx4f

So the 50 ps come from the tree's structure, the serial trunk levels above
the registers, and not from the clock gates or the wires. Why the builder
cut F0's sink set into more levels was not traced into its clustering. The
port-register skew (26.0 ps) and hold are unaffected, and a top balances to
the block's insertion, which the integration notes give. A rebuilt F0 tree
is outside a metal-only ECO, so F1 keeps it.

Bench
=====

F1's bench is F0's, patched for F1 in ``f1/f1.patch``. Its model tracks
``head_kept`` and the age from its own drains and queue count, predicts every
forced slot, and follows each ``ARRAY_SEL`` write across the crossing to the
slot that the read takes, so that an array read of the head's word holds the
head in any slot (design review row 60). The four new tests run after
``stale_tag`` in one bench run, since sign-off takes twelve runs at most.
Lines from ``make f1-function`` (``build/signoff/f1-function``)::

  window: 0 targets dropped, 0 forced write slots
  FIGURE lookup_rate_pct 100.00
  model: forced write slots 0, 0 with a write and 0 with the queue empty, 0 put off by a Target slot, longest wait 1
  bounded wait, behind one held head: upd_ready low for up to 0 cycles, write queue up to 4
  bounded wait, chain, T4: 1 held writes, longest wait 4, 1 forced slots
  bounded wait, pair, T4: 1 held writes, longest wait 3, 2 forced slots
  bounded wait, fill, round 0: 30 forced slots, longest wait 4, upd_ready low for up to 4 cycles, write queue up to 16
  bounded wait, fill: 104 decisions stalled by a full queue
  two waits, pair, T4: 1 held writes, longest wait 1, 0 forced slots
  three waits: forced slots to the next head 127, to nothing 3, lapsed in a Target slot 9
  forced write array, the head's word: array read of 026a in cycle 462, plan -1, head held 1, data 961c1141, head written in cycle 464
  held array, T4 lookup: 1 held writes, longest wait 1, 0 forced slots
  held array, open Port slot: array read of 0863 in cycle 310, plan 3, head held 1, data 9a1c4140, head written in cycle 311

The workload's longest wait is one cycle, with no forced slot in its window,
which is where W = 4 comes from. ``bounded_wait`` holds a head on each table
with a writer branch climbing T0 to T4, once as an address repeated with its
taken chain and once as two addresses of one set, checks ``lkp_ready`` low in
every forced slot and every prediction and update against the model, and
fills the queue in eight rounds whose lookups follow the current head:
``upd_ready`` is low for 4 cycles at most, against the limit of 14.
``bounded_wait_short`` leaves each head after two waits (nothing forced) and
after three (one slot forced, which writes the next head). The chain stream
meets a Target slot in its forced slot, so its force lapses until the next
Port slot, and its longest wait is 5.

Coverage is 100% of lines and branches, and 29 of 30 mutants and 20 of 20 in
control logic are caught, by the design's own bench. The survivor inverts
bit 1 of the address of one of the write queue's reset writes to
``word_q``, so the reset clears another entry's word. A word is never read
before a push writes it and sets its entry valid, so no port can show it;
sign-off's proof did not finish on it, so this rests on reasoning.

Goals that F0 lowered for its at-once drain: forced writes (200, reached
260), a write queue depth of 10 (reached 16) and decisions stalled by a full
queue (104) come back in ``bounded_wait``. Write merges in ``taken_chains``
stay at F0's 5 (6 reached), since F1 only shortens holds, and merges are
held in ``deep_merge`` (44). The queue depth in ``write_pressure`` stays at
F0's 4. ``deep_merge`` and ``same_word`` assumed that a head could be held
for as long as the test liked: ``deep_merge``'s lookups now follow the head,
and its goal for provider-write merges behind the head came down from 6 to
5, because every head now leaves at its forced slot. ``same_word`` also
checks the forced slot after its write.

Failing cases: ``make sim-f1-bound-bad`` runs ``bounded_wait`` on F0's RTL,
which has no forced slot, and must fail::

  BENCH FAIL at 602.371 ns, cycle 222: bounded wait, behind one held head: upd_ready low for more than 0 cycles, the wait bound

A copy of F1's RTL with ``head_age_q[0]`` in place of ``head_age_q[1]`` in
the force failed on the model comparison (``cycle 208: lkp_ready expected 1
seen 0``); that copy was run by hand, and no make target keeps it.

Checks
======

F1's whole sign-off of this layout, with ``--record``, passed::

  figures: bench_lookup_rate_pct=100 bench_latency_cycles=2 synth_cells=18122 die_area_um2=13106 core_area_um2=12135 cell_area_um2=3514.3 wire_length_um=2.1644e+05 power_mw=54.22 period_ns=0.9375 setup_slack_ns=0.048144 hold_slack_ns=0.004643 timed_endpoints=23628 exceptions=7 excepted_endpoints=392 max_delays_ns=10.938
  SIGNOFF PASS btb_f1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check holds F0's base layers, ports, pins, pin order, outline and
clock tree with M8, V7, V8 and M9, and the goals hold 0 cells added and 0
moved. That run's bench was the one before the last test changes of
``bounded_wait`` and ``deep_merge``; the bench, coverage and mutants of the
last one passed in ``make f1-function`` and on the netlists in a sign-off
run of the bench and gate simulation.

The project's checks on the final layout: SLVT 2.5% (535 of 21,787 cells),
four-state reset (``XCHECK PASS``), scan shift through all eight chains of
F0 (``SCAN PASS: 256 bits through each of 8 chains (70 to 592 flops)``), the
bump plan against the generator on F1's die, the spare rules with the reach,
and the equivalence checker on the final netlist against F1's RTL
(``Verdict: EQUIVALENT (exit 0)``). The floorplan check with F0's figures
and A0's pin order, and the bench and port figures, run in ``make signoff``
(``signoff_9bb3e4f.txt``). There the floorplan check failed on its fixed
count of 12 reference macros, since F0, F1's reference, has 7; 38e4fc0 takes
the count from the plan, and the check then passed on F1 and on A0 to F0 in
the same clone. The hand-off views read back with every setup and hold
figure equal to sign-off's to 0.1 ps at all twelve modes and corners.

Weaknesses and what was not run
===============================

- The force is decided from registers, which see a write one cycle late.
  A held head therefore costs two lookup slots, the second of which writes
  the next head or nothing (9 of 282 forced slots in the bench found the
  queue empty), and a head that leaves after three waits still forces one
  slot behind it. Nothing is forced after two waits. The bound W = 4 is the
  most waits of one head, so "W-1 waits, nothing forced" holds at W-2 in
  F1.
- The force lapses through Target slots, so a head held by a taken chain
  waits 5 cycles, as the specification allows.
- The three new flops have no reset term of their own. They clear from the
  write queue's reset, within the shortest core reset (three edges), which
  the four-state reset check holds on the RTL.
- ``lookup1`` has no flop left and ``lookup0`` one, so a later change at the
  slot plan takes its flops from ``update2`` or ``update3``, 11 um and more
  away.
- The model assumes that an ``ARRAY_SEL`` request starts at the access's
  first ``pclk`` edge with the APB side settled, which this bench's single
  APB master gives, but the unsettled case right after ``presetn`` is not
  modelled. The writer streams run with zero history, so the hold compare's
  fold with other history is exercised by random traffic only.
- The copy of the RTL with the wrong threshold was run by hand, not kept as a
  make target.
- Why the tree builder cut F0's register tree into more levels than E0's was
  not traced into its clustering.
