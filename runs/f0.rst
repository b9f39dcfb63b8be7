=========================================
Revision F0 in its own L
=========================================

F0 is E0's function with the tables in five 128x64 register files and 64
region entries (Appenzell-BTB design specification, Revision F0), built from
synthesis under the ``f0`` flow variant at speed grade C0's clock and port
budgets, at 4 threads unless a run says otherwise. The outline follows from
the 51% start and the macro rows. The layout of record is commit 91ca4ea's build (the flow settings after it
are unchanged).

Floorplans
==========

Each attempt was judged at placement and global routing, and the ones that
got there at detailed routing. The figure that decided each is in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Figure that decided
   * - 1
     - Square box on the row grid, 12.96 um channels, T4 facing the
       metadata stack between T4 and T2
     - Start 49.0%: a square box steps by 2.16 um in both sides at once.
       The placed picture showed the channels empty: a row piece under
       14 um beside a macro is removed with its taps, so no hold buffer
       could stand at the pins.
   * - 2
     - Channels of 17.28 um (15.12 um of rows), the L of least core area at
       51%
     - Start 51.0%, but a box of 129.2 x 101.5 um; 1 edge over the reserve.
       The outline now takes the squarest box that starts within half a
       point below 51%.
   * - 3
     - Square box 114.48 um, start 50.7%
     - 6 edges over the reserve, capacity 1, all over the metadata stack
       (x 72.4 to 76.4, y 14.3): its grid's M6 straps every 2.16 um leave
       one M6 track a gcell, and M6 is the only horizontal layer over a
       register file. The stack moved to the right edge, facing T4.
   * - 4
     - Metadata stack against the right edge
     - 0 edges; detailed routing stopped with 408 markers besides the
       notch's 224, all on M4 at the pin edges of T1, T3 and T4 (metal
       spacing and shorts between pin wires and the macros' M4 supply
       stripes). Those three had an M5 track across their pin column, T0,
       T2 and the metadata halves none. Each macro now moves right by less
       than an M5 pitch until its pins lie between two tracks.
   * - 5
     - Pin columns between M5 tracks
     - Routed with the notch's 224 markers and 3 more: an 8 nm slit between
       the backs of T3 and T4, which moved apart. They now move together.
   * - 6
     - T3 and T4 moved together
     - Routed with the notch's 224 markers only, setup +35 ps at the flow's
       final report, but 1 edge over the reserve at the end of global
       routing, over T2 near its pin edge (x 53.0, y 26.8, capacity 8):
       logic on both sides of T2, in the lower left and in the T2/T3
       channel, crossed it on M6.
   * - 7
     - Global placement holds the channels to 30% (``CHANNEL_DENSITY``)
     - 0 edges at 4 threads and at 8, routed with the notch's markers only.
       The whole sign-off of run 6's layout had passed everything but the
       drop, 3.63% on VDD at ``u_meta.u_ram_hi`` (VSS 2.63%), and sign-off's
       drop alone gave 3.59% on this one.
   * - 8
     - E0's grid with F0's bump plan (E0's checkerboard at E0's origin); then the metadata grid's own M7 straps every 1.8 um and M9 straps 1.98 um wide (the layout of record)
     - With run 7's floorplan, three other origins of the checkerboard moved the worst point to T0 (3.43% to 3.71%) or kept it at the metadata (4.22%); M7 straps over every macro gave 3.42%, the metadata grid's own M7 straps 3.23%, and with the wider M9 straps 2.72% on VDD and 1.94% on VSS. Global routing: 0 edges at 4 threads and at 8, routed with the notch's markers only.

The congestion reports (``congestion.rpt``) of runs 3 and 6::

  capacity:1 usage:2  bbox = (72.3900, 14.2500) - (72.9600, 14.8200)   (run 3, 6 such)
  capacity:8 usage:9  bbox = (53.0100, 26.7900) - (53.5800, 27.3600)  (run 6)

Run 1's placed picture showed the cause of its empty channels: the tap
script removes every row piece under 14 um beside a macro, and a 12.96 um
channel leaves 10.8 um between the halos. Run 4's router report put every
marker at the pin column of an R0 macro or of T4, on the macros' M4 supply
stripes, and the M5 track phases told the three that failed from the four
that did not.

Runs 2 to 8 used the same channels, 17.28 um wide, E0's width: 15.12 um of
rows between the halos, 508 um2 along a table. Run 8's layout was built
twice, in a scratch flow folder and by ``make f0-final``, and the two final
DEFs are identical. The same flow at 8 threads (``NUM_CORES=8`` in a scratch
flow folder) gives the 4-thread run's global placement and global routing
databases bit for bit, with no edge over the reserve.

F0 against E0
=============

Figures of the layouts of record: whole sign-off for timing, skew, drop and
power, the flow's logs for the outline and zone, the floorplan check for
utilization, ``scripts/check_vt.py`` for the cells routed and
``scripts/macro_hold_buffers.py`` for the hold buffers on macro inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - E0
     - F0
   * - Bounding box
     - 156.82 x 149.04 um, 23,372 um2
     - 114.48 x 114.48 um, 13,106 um2
   * - Notch
     - 22.3% of the box
     - 22.1% of the box
   * - Core area of the L
     - 16,862 um2
     - 9,241 um2
   * - Utilization of the L, at the floorplan and routed
     - 51.2%, 56.0%
     - 50.7%, 56.0%
   * - Macro area
     - 3,955 um2 (ten 256x34, two 32x46)
     - 1,609 um2 (five 128x64, two 32x46)
   * - Synthesized cells, standard cells routed
     - 26,644, 32,679
     - 18,125, 21,787
   * - Macro inputs, with hold buffers in their fan-in, hold buffers there
     - 648, 200, 177
     - 928, 40, 176
   * - Hold buffers in all
     - 1,161
     - 993
   * - Region table zone, area and share of it in cells
     - 5,808 um2, 51.9%
     - 3,215 um2, 46.9%
   * - Edges over the reserve, 4 and 8 threads
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF
     - +40.7 ps, +8.9 ps
     - +48.2 ps, +4.6 ps
   * - Port-register skew, mean insertion at SS
     - 27.3 ps, 215.1 ps
     - 26.0 ps, 265.3 ps
   * - Static drop, VDD and VSS
     - 1.68%, 2.06%
     - 2.72%, 1.94%
   * - Power at TT on the workload, macros and cells
     - 82.5 mW: 73.3 mW and 9.2 mW
     - 54.2 mW: 47.0 mW and 7.2 mW
   * - Spare cells
     - 694 in 49 groups, 97.0 um2
     - 428 in 30 groups, 59.9 um2
   * - SLVT share
     - 3.8%
     - 2.5%

The write pins of every table are driven from the write queue's head, each
data bit to ten pins and each of the two mask signals to 160, through the
repair's buffer trees. That delay is the likely reason why few hold buffers
stand on F0's macro inputs, though the count was not split by cause. The
mean insertion delay at the registers is 50 ps longer than E0's, and the
report does not say where the difference lies; the port-register skew stays
within 5% of the period. The macro power is sign-off's Liberty energy with
the gated clocks plus the stated 3.41 mW a register file and 1.37 mW a
metadata half.

The zone is smaller than E0's because the region table is half the size, and
it is sparser (46.9% against 51.9%) because the band between the rows takes
the whole width of F0's lower arm.

Worst paths at sign-off
=======================

``make stage-slack-f0`` times the hand-off views, whose slacks equal
sign-off's to 0.1 ps in all six scenes, one mode and corner a session.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Start
     - End
     - Stage
   * - func, setup at SS
     - +48.2 ps
     - ``u_core_regs.event_q[4]``
     - ``u_core_regs.updates_snap_q[30]``
     - UPDATES counter into its snapshot
   * - func, hold at FF
     - +4.6 ps
     - ``scan_in[7]``
     - ``u_apb.request_wdata[4]`` (SI)
     - scan input of chain 7
   * - shift, setup at SS
     - +5,012.4 ps
     - ``apb_paddr[5]``
     - ``u_apb.request_q``
     - APB input on the 10 ns shift clock
   * - shift, hold at FF
     - +4.6 ps
     - ``scan_in[7]``
     - ``u_apb.request_wdata[4]`` (SI)
     - scan input of chain 7
   * - S3a, setup at SS
     - +73.5 ps
     - ``u_select.s3_pointer_select_q[50]``
     - ``pred_target[27]``
     - S3a
   * - Table write enable, setup at SS
     - +72.1 ps
     - ``lkp_addr[2]``
     - ``u_table_t4.u_ram/wen_in``
     - S1, same-word hold

The placed figures of each stage are in the specification (Revision F0,
Timing budget), from ``scripts/stage_budget.tcl`` on the placed DEFs of E0
and F0.

Checks
======

The whole sign-off of the layout of record, with ``--record``, passed::

  SIGNOFF PASS btb_f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the final layout passed: the floorplan check with
F0's figures (L, notch share and corner, edges and A0's pin order, 51%
start, pairs and channels, pin edges facing their channels), utilization
56.0%, SLVT 2.5%, four-state reset, scan shift of 256 bits through the eight
chains (592 flops on each of chains 0 to 6, 70 on chain 7), bench and port
figures (port-register skew 26.0 ps, mean insertion 265.3 ps at SS), and
the spare rules with the reach on the placed and final layouts (worst
17.9 um on both). The equivalence checker proves F0's synthesized, placed
and final netlists equal to its RTL, spares present. The floorplan check's
failing cases all fail as they should: E0's rectangle, notch at the top
left, 10% notch, pin on the wrong edge, two pins swapped, zone over a
channel's mouth and missing order reference, a box twice as tall (which F0,
with no box limit, fails on utilization) and a table mirrored so that its
pins face away from its channel. The bump plan equals the generator's for
F0's die and differs from another origin's.

The bench passes all twelve runs with the lookup rate at 100 and nothing
subtracted, target drops in the window at zero and restarts offered in
target cycles counted. Coverage is 100% of lines and branches, and the
mutants are 29 of 30 and 20 of 20 by the design's own bench. The survivor
moves the reset of ``u_write_queue.word_q[0]``, which no output can show,
because an entry's word is written whenever it becomes valid and the word
is used only with the head valid; sign-off's proof did not finish on it,
and a bounded search of a write-queue miter found no difference in 7
cycles, so this rests on that reasoning.

Weaknesses and what was not run
===============================

- The drop margin is 0.28 points on VDD, at the metadata halves in the
  corner, with an assumed bump plan. A top with other bumps must recheck it.
- A fetch side that looks up one set in every cycle holds a write to that
  set's word for as long; merges keep the queue from growing.
- Several coverage goals of the bench were lowered for F0, whose writes
  drain at once: write merges in ``taken_chains`` (10 to 5), queue depth in
  ``write_pressure`` (10 to 4, the forced-write and full-queue goals gone),
  and ``phase_change`` saw only one ageing draw after its phase change.
- The same-word hold was seen in every table in the workload but T4's
  (T3 three times), and the hold of an array read against the head was not
  reached.
- Not run: F0's 8-thread flow past global routing.
