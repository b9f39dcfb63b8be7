===========================
Port mends in E0 and F1
===========================

Two of the port fixes (``runs/port_fixes.rst``) left a fault behind them in E0
and F1. The region fix took the hand's entry whatever its referenced bit, so a
burst of new regions replaced referenced entries while unreferenced ones were
left, which is not second chance. The kept APB answer could still change while
the APB side sampled it, because the core took the still-high request again
after a core reset and answered it a second time. We mended both in
``e0/port_mends.patch`` and ``f1/port_mends.patch``, which apply after the
port fixes, laid E0 out again from synthesis, and rebuilt F1 from synthesis on
F0's die in place of its metal-only ECO.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A burst of allocations replaces referenced regions while invalid or
       unreferenced entries are left
     - An allocation wrote the entry under the hand whatever its referenced
       bit, and the hand cleared one entry a cycle, only in cycles without an
       allocation.
     - The hand rests on the entry that the next allocation takes. When that
       entry is taken, the hand moves in the same cycle to the first free
       entry after it and clears the referenced bits it passes. The search
       reads only registers (two prefix-OR trees and a priority select), so
       no decision waits for it.
   * - A core reset late in a core-domain access changes the core's answer as
       the APB side samples it
     - The request synchronizer and the capture state were reset with the
       core while the APB side held its request high, so about six ``clk``
       cycles after the reset the core answered the same request again,
       with an error.
     - After a core reset the core takes a request only once its settled
       synchronizer has shown the request low (``request_open_q``).

Tests
=====

Each fault has a test in each revision's bench. ``make sim-e0-port-mends-bad``
builds E0's RTL with the port fixes and without the mends and runs both tests
on it with E0's bench, and each must fail on its own check. ``make
sim-e0-answer-hold`` runs the answer test with its probe on the mended RTL and
must pass. F1's targets do the same on F1's RTL. Figures are from the
simulator at the sign-off period.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Stimulus and check
     - Without the mends
     - With them
   * - ``second_chance`` (regions run)
     - Fill every region entry, clear the referenced bits with not-taken
       updates, reference the eight entries after the hand, then hold the
       updates for 40 cycles while every outcome goes to a new region and
       return them back to back. Every entry is read through ``ARRAY_SEL``
       before and after the burst. 6,000 cycles of random traffic over three
       times ``REGION_ENTRIES`` regions follow, checked by the model.
     - E0: "second chance: entry 1, referenced before the burst, was
       replaced". F1: "second chance: referenced region 57 replaced by the
       burst"
     - The hand's entry and the 29 after the eight are replaced, and the
       eight keep their bases with the referenced bit clear.
   * - ``reset_answer_hold`` (core reset run)
     - Read ``CYCLES``, and hold ``rst_n`` low for 1 ns at 0.25 ns steps from
       6 ns before to 32.75 ns after the access's second ``pclk`` edge (156
       reads). Every read must end with an error, or with the value given and
       OKAY. Under ``ANSWER_PROBE`` (the make targets only, since the bench
       also runs on netlists) a monitor fails the run when
       ``response_rdata`` or ``response_error`` changes between the core's
       acknowledge and ``apb_pready``.
     - E0: "answer probe: the core's answer changed 7.504 ns after its
       acknowledge and 19.505 ns before apb_pready", in 80 of 156 reads. F1:
       "answer probe: the answer 0000000d2 changed to 100000000 between the
       acknowledge and apb_pready", 82 times
     - E0: 132 reads answered with the value given, 24 with an error. F1: 382
       answers watched. The answer never changes.

The region run also needs 100 hand leaps and 3 sweeps with every entry
referenced, in place of the referenced replacements that the new rule no
longer makes, and its six bypass rounds now restart 12 cycles later, so that
all three new-region bypasses happen. ``region_multi`` follows the new hand:
the sweep at the end of the fill leaves the entry filled last referenced, so
its second half ends on entries 108 and 127.

F1's ``second_chance`` first references the 55 entries after the hand and
then the hand's own entry, so that the hand leaps and clears them and exactly
the eight are referenced before the burst, and it ends with a leap onto each
of the 64 entries in turn. Its random traffic needs 512 allocations and 256
leaps (970 and 519 in the run). Without the probe, ``reset_answer_hold``
passes on the RTL before the mends, since its port rule accepts an error
answer: the probe is what fails there.

Whole sign-offs (``runs/signoff_fa322bb.txt``): E0 100% of lines and branches,
30 of 30 mutants (29 by the design's own bench, which binds at a release)
and 20 of 20 in control logic; F1 100% of lines and branches, 29 of 30 (the
write queue's address bit, as before) and 20 of 20.

Sign-off's ``rtl`` check first failed on both revisions. The region table's
prefix-OR function ended in a ``return``, which Yosys's Verilog reader does
not take, and the other readers left the region base's outputs undecided and
named the ``[47:2]`` target registers from bit 0, so the random runs found
differences in registers that were only misnamed. With the result assigned to
the function's name, the synthesized netlists are the same bit for bit and the
check passes, 6 of 6 items, on both.

E0
==

E0 is synthesized and laid out again from its RTL with the mends.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells, area
     - Start of the L
     - Placement WNS
     - Edges over the reserve
     - Global route WNS
   * - Before the mends (port fixes only, synthesis alone)
     - 26,704, 8,037 um2
     -
     -
     -
     -
   * - 1: first form of the search (Sklansky trees, 128 one-hot hand flops)
     - 28,159, 8,184 um2
     - 52.1%: the outline script stops, more than a point over 51%
     -
     -
     -
   * - 2: Brent-Kung trees, hand one-hot decoded from its binary register
     - 27,739, 8,113 um2
     - 51.6%
     - -46.6 ps
     - 3, one track each
     - +30.7 ps
   * - 3: stacks of every fourth rail kept in the zone
     - 27,739, 8,113 um2
     - 51.6%
     - -38.1 ps
     - 0
     - +23.0 ps

The region table zone holds 16,562 cells (3,083 um2), 53% of its fence
against 50% before the mends. In run 2 two of the three edges lay in the
zone's stack columns, where M4 and M6 had no open track left, and the third
at the notch's inside corner. Keeping the stacks of every fourth rail rather
than every third (``ZONE_STACK_EVERY``) frees a quarter of the tracks that
the stacks take there, and global routing ends with no edge over the reserve.
The worst static drop rises from 2.09% to 2.44%, within the 3% limit.

F1
==

F1's region table grows from F0's 7,743 cells (1,333 um2) to 8,298 cells
(1,371 um2), and the whole netlist from 18,132 to 18,685 cells. F0 has 428
spare cells in 30 groups: 62 scan flops, 60 inverters, 33 buffers, 31 each of
AO22, NAND2 and NOR2, 30 each of AOI22, OAI22, XNOR2 and XOR2, and 60 tie
cells. The search needs some 550 more cells, so F1 can no longer be a
metal-only ECO on F0, and it is built from its own synthesis on F0's die.
``flow/config_f1.mk`` holds F0's core box (``L_CORE_BOX``), and the floorplan
check holds the outline, every pin and every macro to F0's placed layout. The
ECO script ``flow/f1_eco.tcl``, its failing case
``tests/cases/f1_response_reset_level.sed`` and the make targets that ran them
(``f1-budget``, ``f1-eco``, ``f1-masks``, ``f1-drain-slack``,
``f1-equivalence-bad``) are those of commit 5743cc1. The files stay in the
tree, outside the build and CI.

.. list-table::
   :header-rows: 1

   * - Run
     - Start of the L
     - Placement WNS
     - Edges over the reserve
     - Global route WNS
   * - 1: F0's settings, with the mends' first form
     - 51.4%
     - +0.2 ps
     - 0
     - +31.1 ps
   * - 2: F0's settings, with E0's every fourth zone stack
     - 51.1%
     - -28.3 ps
     - 1, by one track, on M6 over T2
     - +25.3 ps
   * - 3: table channels held to 25%
     - 51.1%
     - -25.3 ps
     - 0
     - +24.0 ps

In run 2 the nets over the edge ran from logic in the T2 and T3 channel to
cells left of T2, across T2 near the bottom edge, where M6 is the only
horizontal layer over the register file. Holding the table channels to 25% in
global placement rather than F0's 30% (``CHANNEL_DENSITY``) clears it.

Runs 2 and 3 took every fourth zone stack from E0's settings, which F0's
and so F1's include. F1 keeps it in its own settings, since its zone is
fuller than F0's, and F0 sets every third again, which gives release 1.5's
final DEF bit for bit (1fb9422). F1's final DEF is the same before and after
that commit.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - E0, port fixes
     - E0, mended
     - F1, metal-only ECO
     - F1, mended
   * - Setup at SS
     - +51.3 ps
     - +36.8 ps
     - +46.1 ps
     - +39.5 ps
   * - Hold at FF
     - +7.9 ps
     - +8.3 ps
     - +4.6 ps
     - +7.1 ps
   * - Worst static drop
     - 2.09%
     - 2.44%
     - 2.72%
     - 2.72%
   * - Power
     - 82.6 mW
     - 82.4 mW
     - 54.2 mW
     - 54.1 mW
   * - SLVT share
     - 16.7%
     - 5.0%
     - 2.5%
     - 3.4%
   * - Synthesized cells
     - 26,692
     - 27,727
     - 18,176
     - 18,678
   * - Utilization of the L, routed
     - 56.1%
     - 57.0%
     - 56.0%
     - 56.7%
   * - Spare cells
     - 694 in 49 groups
     - 652 in 46 groups, reach 18.3 um
     - 411 left in 30 groups
     - 470 in 33 groups, reach 18.5 um

The mended columns come from the whole sign-offs with ``--record`` (E0 at
6b5a98e, F1 at fa322bb, ``runs/signoff_fa322bb.txt``) and the project's own
checks on the same layouts: the floorplan checks with their failing cases,
SLVT, scan shift, spares on the placed and final layouts, bump plans, and
the equivalence checker on the synthesized, placed and final netlists, all
passing.

Weaknesses and what was not run:

- The second fault's port check cannot fail on the RTL before the mends, and
  only the probe, which needs the RTL's signal names, shows it. A 1 ns reset
  at 0.9375 ns sometimes spans two ``clk`` edges rather than one.
- ``reset_answer_hold`` takes the moment the acknowledge is caught as 20 ns
  before ``apb_pready`` in a reference read, so it assumes that the APB
  side's completion stays registered on ``pclk`` as it is.
- E0's new-region bypass count sits at its minimum of 3, one from each of
  three rounds.
- Some of the new checks were not seen to fail on a bad input: in
  ``second_chance`` the kept-base and entry-after-the-burst checks and the
  allocation counts, and in ``reset_answer_hold`` the minimum of answers
  given with the data.
- At seeds other than the bench runs', F1's ``regions`` and
  ``reset_restart`` fail checks that predate the mends ("bypass of a replaced
  region" at seed 3, "lkp_ready low for 300 cycles" at seeds 2, 3, 4 and 7).
- E0's worst drop rose from 2.09% to 2.44% with the thinner zone grid, and
  F1's region zone holds about 48% cells against F0's 46.9%, so both have less
  margin than before.
- A clean ``make signoff`` of 6ccd1fb passed on all nine, with 89 of 89
  project checks (``runs/signoff_6ccd1fb.txt``), but its F0 carried E0's
  every fourth zone stack, since fixed. No release run of all nine was made.
