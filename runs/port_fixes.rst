==========================
Port fixes in E0 and F1
==========================

Four faults were shown at the ports of E0's and F1's RTL, and the same code is
in A0's RTL and every revision built from it. We fixed them in E0, rebuilt
from synthesis, and in F1, as more spare-cell edits in its metal-only ECO on
F0's final database. The other revisions stay as released (design
specification, Revisions without the port fixes).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - A restart that names the prediction updated last is never accepted
       once a restart has taken the 31st credit
     - The check for an offered restart passed only at a count of 30 or
       less, whatever the restart would drop.
     - It also passes when the restart names the entry just before the head,
       which drops every outstanding prediction.
   * - An APB array read waits for good under taken chains whose updates
       each make one provider write (E0)
     - Forced writes came before the forced array read, and the writes
       arrived as fast as forced writes drained them.
     - The forced array read comes first.
   * - A core reset late in a core-domain access completes it with OKAY and
       zero data
     - The reset cleared the core's answer while the APB side's synchronizer
       already held the acknowledge.
     - The answer (``response_rdata``, ``response_error``) has no reset.
   * - Region churn stalls the update engine on the hand, and lookups stop at
       30 outstanding
     - Every allocation set a referenced bit, and a decision that needed a
       region waited for the hand to find a free entry, up to
       ``REGION_ENTRIES`` cycles.
     - An allocation takes the hand entry whatever its referenced bit.

Tests
=====

Each fault has a test in the revision's own bench, which fails on the RTL
without the fixes and passes on the fixed RTL. ``make
sim-e0-port-faults-bad`` runs E0's four on a copy of D1's RTL (E0's before
the fixes) with E0's bench, and ``make sim-f1-port-bad`` runs F1's three on
F1's RTL without ``f1/port_fixes.patch``. Each target fails unless every test
fails on its own check. Both are in CI. Figures are from the simulator at
the sign-off period.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Stimulus and check
     - Without the fixes
     - With them
   * - ``restart_last`` on E0 (``queue_full``), ``restart_last_full`` on F1
       (``queue_full``)
     - Updates flow, then stop, and lookups stop at 30 outstanding. A
       restart of the youngest takes the 31st credit. A restart that names
       the prediction updated last is then held. It must be accepted (E0
       within 200 cycles, F1 within 40), taken as live, leave only its own
       lookup outstanding, and traffic must resume.
     - never accepted, ``LEVELS`` 0x1F
     - accepted in the cycle after it was presented
   * - ``array_under_writes`` on E0 (``write_pressure``)
     - A ring of 64 taken blocks at confidence 3, fetched with ``CTRL`` 0x1,
       each outcome alternating between its target and another, updates 0
       to 1 cycles after delivery, then an ``ARRAY_SEL`` write. The read
       must take its forced slot after 16 waiting cycles and complete within
       12 ``pclk`` wait cycles with the model's data.
     - no answer after 101 wait cycles, 377 cycles of ``lkp_ready`` low
     - 5 wait cycles, with 39 forced writes during the access
   * - ``core_reset_late`` on E0 (``core_reset``), ``reset_late_answer`` on
       F1 (``core_reset``)
     - A ``SNAPSHOT`` write and a ``CYCLES`` read give V. A second read is
       cut by ``rst_n`` for one to three ``clk`` edges, at 40 (E0) or 42 (F1)
       offsets 1 ns apart across the access. Each must end with
       ``apb_pslverr`` high or with V, and both outcomes must occur.
     - E0: 7 of 40 OKAY with 0x00000000. F1: 6 of 40 inside the access.
     - E0: 17 V, 23 error. F1: 6 V, 34 error.
   * - ``region_churn`` on E0 (``regions``) and F1 (``regions``)
     - ``lkp_valid`` high in every cycle over fall-through blocks, one block
       in twenty taken into a new region, updates 2 to 6 cycles after
       delivery (E0 12,000 cycles, F1 15,360). No cycle may have
       ``lkp_ready`` low while the credits are spent (below).
     - E0: 172 such cycles, 62 in a row. F1: 50, 24 in a row.
     - 0 on both, with 407 (E0) and 535 (F1) regions allocated

The ports cannot see the credits exactly. An accepted update waits in the
engine's two-entry input buffer until it issues, so while the engine is held
the ports show at most 28 outstanding predictions when the credits run out.
E0's ``region_churn`` counts from 28 outstanding, and F1's from 30 counting
the two buffered updates while ``upd_ready`` is low. A count from 30 at the
ports found nothing on the RTL without the fixes, and the interface
specification now says that a prediction holds its credit until the engine
issues its update.

The models follow the fixed rules: the restart credit, the forced array read
first (E0, whose model now follows every ``ARRAY_SEL`` write across the
crossing as F1's does), and no stall on the hand. ``regions`` asked for at
least one hand stall and now asks for at least one replacement of a
referenced entry. ``region_multi`` walked the hand through referenced
entries and now stops each batch before one.

``make e0-function`` and ``make f1-function``: lines and branches 100% on
both (E0 633 and 250, F1 622 and 251), mutants 30 of 30 and 20 of 20 on E0,
29 of 30 and 20 of 20 on F1 with F1's known survivor.

E0 layout
=========

E0 is rebuilt from synthesis under its own flow variant at 4 threads. With
the fixed RTL and E0's settings, global routing left 19 edges over the
reserve, all in the region table zone's supply stack columns right of the
inside corner. Global placement had put the 128 entry clock gates, with the
valid, referenced and hand select bits, at the far end of the lower band
rather than at the zone's left edge, so every entry's enable, match and
clock wires crossed the band right of the corner, the zone's narrowest part
(nets crossing x 95 to 109 um there rose from about 740 to about 1,040). The
old RTL under the same settings still gave 0 edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Change, and why
     - Edges over the reserve, and where
     - Placed WNS / TNS (ps)
     - After the tree, WNS and hold (ps)
   * - 0
     - E0's settings
     - 19, stack columns x 91 to 109 um, y 52 to 71 um
     - -42.0 / -324.6
     - +18.5, +5.7
   * - 1
     - Entry clock gates held at the zone's left edge in global placement
     - 2, over T3's first way (x 90.6 to 91.8 um, y 37.6 um), write queue
       logic split between the T2 and T3 channels
     - -76.6 / -1,065.7
     - +13.1, +6.3
   * - 2
     - Table channels held to 30% in global placement, as in F0
     - 3, 14 um either side of the corner in the band's top rows
     - -38.8 / -263.6
     - +10.0, +7.0
   * - 3
     - Every fourth zone stack rather than every third
     - 6, x 98.0 to 99.2 um, y 68.4 to 69.5 um (dropped)
     - -37.8 / -255.6
     - +10.6, +6.8
   * - 4
     - Run 2, with the corner's density hold reaching 16 um rather than 8
     - 1, at the corner's own gcell (x 89.5 to 90.1 um, y 69.5 to 70.1 um,
       capacity 28, use 29)
     - -101.0 / -1,172.2
     - +39.5, +7.7

Run 4 is the layout of record, and 8 threads repeat it bit for bit
(``5_1_grt.odb`` sha1 255bcc13). Its one edge carries 29 nets, mostly region
search outputs and repair buffers from the zone's upper block to the lower
band, and two prediction nets. No further change with a reason was found,
and detailed routing converges with no marker beyond the notch's. F0 keeps
its own settings, and its placed and final databases are unchanged (F0's
final DEF equals release 1.5's bit for bit).

Checks on E0's final layout, all passing: the equivalence checker on the
synthesized, placed and final netlists, the floorplan check and its failing
cases, the spare rules (reach 19.04 um placed, 19.10 um final, against 22),
the bump plan, SLVT 16.7% (E0 as released had 3.8%; the limit is 35%),
four-state reset and scan shift through the eight chains. A partial
sign-off (slack, electrical, routing, DRC, LVS) gave setup +51.3 ps and hold
+7.9 ps.

F1 ECO
======

The fixes go into the same ECO script on F0's final database (design
specification, Port fixes in F1): three spares (a NOR2 and a NAND2 from
``lookup1``, an AO22 from ``update2``) decode the restart distance of 31 and
gate the restart check's offered input, the decision gate reads its valid
term in place of ``hand_free``, and the response flops' three reset pins go
to two tie-low nets and a repeated load term. 0 cells added, moved or
resized, 36 nets routed again, and 12 masks changed (M2 to M7, V1 to V6).

A first version used spare TIEHI cells for the constants. Sign-off's frozen
check counted the two as cells added, because F0's TIEHIs have no net, so
the constants come from tie-low nets and the gates' own inputs instead.

.. list-table::
   :header-rows: 1

   * - Path
     - F0, routed (ps)
     - F1 with the fixes (ps)
   * - Restart check to ``lkp_ready``, setup and hold
     - 351.1, 20.5
     - 113.0, 31.1
   * - Restart check to lookup-allowed, setup and hold
     - 324.7, 27.1
     - 80.7, 37.5
   * - Restart distance bits, all loads
     - 50.8
     - 44.9
   * - Update engine decision gate, setup and hold
     - 55.5, 73.5
     - 79.3, 70.6
   * - Response registers, setup and hold
     - 231.0, 20.5
     - 229.6, 20.5

``make f1-drain-slack``: the drain and S2 keep F0's slack except the S3 hold,
25.1 to 26.6 ps, and the write enables' setup, 65.1 to 65.2 ps.

The equivalence checker's single proof of the final netlist against F1's RTL
gave no answer in 665 s and again in 2,277 s with a larger budget, since the
33 response flops lost their reset on a netlist built with it. ``make
f1-equivalence`` proves the synthesized netlist of F1's RTL against the RTL
and then the final netlist against it (both EQUIVALENT, 49 s), and ``make
f1-equivalence-bad`` takes one reset pin back to the running reset level in
a copy of the final netlist, which the second proof must find NOT-EQUIVALENT
(it does, at ``apb_prdata[0]``). A partial sign-off (timing, layout, frozen,
DRC, goals, equiv, rtl, structure) passed every check that it ran, setup
+46.1 ps at ``lkp_restart_qtag[0]`` to ``tail_q[0]`` and hold +4.6 ps, with
``rtl`` proving 4,205 next states equal to the RTL.

Project checks on F1's final layout, all passing: floorplan against F0's,
SLVT 2.5%, spares (reach 17.93 um), masks, bump plan, four-state reset and
scan shift.

Sign-off and hand-off
=====================

``make signoff-e0 signoff-f1 SIGNOFF_RECORD=--record`` at 5c7ff28 gave
SIGNOFF PASS on both and wrote their rows of ``runs/signoff.csv``
(``signoff_5c7ff28.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - E0 as released
     - E0 with the fixes
     - F1 as released
     - F1 with the fixes
   * - Setup at SS, hold at FF (ps)
     - +40.7, +8.9
     - +51.3, +7.9
     - +48.1, +4.6
     - +46.1, +4.6
   * - Port-register skew at SS, clock slew at TT (ps)
     - 27.3, 29.7
     - 28.6, 29.7
     - 26.0, 29.4
     - 26.0, 29.4
   * - Power at TT (mW), worst drop
     - 82.5, 2.06%
     - 82.6, 2.09%
     - 54.2, 2.72%
     - 54.2, 2.72%
   * - Synthesized cells
     - 26,644
     - 26,692
     - 18,122
     - 18,176
   * - Mutants, coverage
     - 30 of 30, 100%
     - 30 of 30, 100%
     - 29 of 30, 100%
     - 29 of 30, 100%

``make handoff-e0 handoff-f1`` wrote both revisions' views from these
layouts and read them back: all 24 setup and hold figures equal sign-off's
to the 0.1 ps, for example::

  E0 btb_func_ss.sdc at ss: setup +51.3 ps (sign-off +51.3 ps), hold +17.3 ps (sign-off +17.3 ps)
  E0 btb_func_ff.sdc at ff: setup +250.4 ps (sign-off +250.4 ps), hold +7.9 ps (sign-off +7.9 ps)
  F1 btb_func_ss.sdc at ss: setup +46.1 ps (sign-off +46.1 ps), hold +16.7 ps (sign-off +16.7 ps)
  F1 btb_func_ff.sdc at ff: setup +228.2 ps (sign-off +228.2 ps), hold +4.6 ps (sign-off +4.6 ps)

CI on a clean clone of d79b451 with an empty HOME passed 7 and 46 checks in
15 min, among them both failing-test targets.

Not run, and weaknesses
=======================

- In a clean clone of 485c630, E0's and F1's whole sign-offs passed again
  with the record checked, with all their project checks and both
  failing-test targets (``signoff_485c630.txt``, 26 of 26), and the clone
  rebuilt their final DEFs bit for bit. No whole ``make signoff`` of all
  nine revisions has run at one commit with the fixes (the one started in
  that clone was stopped after A0 passed), and no release run has been made
  on them.

- E0 reaches detailed routing with one edge over the reserve, by one track,
  against none for E0 as released. Its placed slack is worse (-101.0 ps
  against -76.1 ps), which the repair after the tree recovers, and its SLVT
  share rose from 3.8% to 16.7%. The entry gate column is found by instance
  names from synthesis, and the scripts stop if they change.
- The fault 3 window is narrow: only the last 6 to 8 ns of a 39 ns access
  show the fault, and which cuts land there depends on the phase of the two
  clocks.
- The fault 4 tests depend on block placement. On F1, one of five seeds of a
  7,680-cycle version did not fail without the fixes, so the test runs
  15,360 cycles. E0's stimulus is all new blocks rather than a trained loop,
  so it loses fewer cycles without the fixes (172) than the 503 first seen.
- Fault 1 is tested in one form, on a fall-through program.
- ``array_under_writes`` fetches on the predicted path while the branch unit
  reports other targets, which a real fetch unit would not do.
- With the response registers left without reset, sign-off's mutant draw
  can no longer place a lost-reset mutant on them.
- F1 has no regression test of the fault 2 traffic, since its forced array
  read already comes first. ``forced_write_array`` and ``held_array`` cover
  array reads against its forced write slots.
- F1's equivalence with its RTL rests on two chained proofs in the
  equivalence checker, and on sign-off's ``rtl`` check. The failing case
  names this layout's nets, and a compare stops the target if the edit no
  longer applies.
- The spare plan's TIEHI cells cannot serve a metal-only ECO under a goal of
  no cells added.
