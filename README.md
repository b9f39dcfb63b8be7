# Appenzell-BTB

Appenzell-BTB is the branch target predictor of the big application core. It
takes a 48-bit fetch address every cycle and returns a hit flag, a target and a
queue tag two cycles later. Targets are kept compressed: five tables of two
256-entry ways (ten `fakeram7_256x34` macros) hold a 16-bit offset and a
7-bit pointer into 128 region bases kept in flip-flops, and a 32-entry
metadata queue (two `fakeregfile_32x46`) carries each prediction to its update.
It is one flat ASAP7 block, `btb`.

Revision A0 is the frozen design, at 937.5 MHz (1,067 ps). Revision B0 is
built from the routed A0 database by two ECO stages: ECO 1 delivers the
alternate hit's target for a newly allocated provider under a use-alternate
counter, and ECO 2 adds `CTRL.REGION_BLOCK`, which keeps updates out of new
regions (`doc/spec.rst`, ECO 1 in revision B0, Region block and ECO stages).
Speed grade C0 is B0's RTL, unchanged, at 1,066.7 MHz (937.5 ps), built
afresh from synthesis in A0's outline with A0's pins (`doc/spec.rst`,
Timing budget, Speed grade C0). Revision D0 is C0 rebuilt with 540 spare
cells in its base layers, and revision D1 adds `CTRL.ALT_DISABLE`, which
turns off ECO 1's alternate delivery, to D0 as a metal-only ECO made from
D0's spare cells alone (`doc/spec.rst`, Spare cells and Metal-only ECO).
Revision E0 is D1's function, written into a copy of the RTL, rebuilt from
synthesis with spare cells at C0's clock in an L whose bounding box is 11%
smaller than A0's (`doc/spec.rst`, Revision E0). Revision F0 is a
derivative of E0 for a cost-down die: the same clock, ports and registers
with half the table capacity, each table in one `fakeregfile_128x64`
two-port register file of 128 sets (both ways in one word) and 64 region
entries, in its own L at E0's 51% start (`doc/spec.rst`, Revision F0).
Revision F1 bounds the write queue's wait under F0's same-word rule with a
forced write slot: once the queue's head has waited three cycles in a row, a
slot soon after that is not a target lookup's has `lkp_ready` low and writes
the head, so a head waits four cycles at most. F1 as released in 1.5 was a
metal-only ECO on F0's final database. With the port mends it is built from
its own synthesis on F0's die, with F0's outline, pins, macro places and
bumps and base layers of its own (`doc/spec.rst`, Revision F1).

E0 and F1 now carry four fixes of faults found at the ports: a restart that
names the prediction updated last is accepted at any credit count, a forced
array read comes before a forced write, a core-domain APB access cut short by
a core reset completes with `apb_pslverr` high, or with the answer that the
core gave before its reset, and an update that needs a new region never waits
for the region table's hand. Two mends complete them: the hand moves in one
cycle to the first free entry after the one taken, so allocations follow
second chance, and after a core reset the core takes no request until it
has seen the request low, so its answer cannot change while the APB side
samples it (`runs/port_fixes.rst`, `runs/port_mends.rst`). E0 and F1 are
built from synthesis with all of them. Revisions A0, ECO 1, B0, C0, D0, D1
and F0 are not rebuilt and carry those faults, and so do E0 and F1 as
released up to release 1.5 (`doc/spec.rst`, Revisions without the port
fixes).

![Routed layout of btb, revision D1](runs/btb_d1_routed.png)

The routed L outline of D1 (162.4 x 162.0 um, notch at the top right). Every
revision up to D1 shares this outline and these pins, and all keep A0's macro
places, from the same floorplan script.

![Routed layout of btb, revision E0](runs/btb_e0_routed.png)

The routed L outline of E0 (156.8 x 149.0 um, 23,372 um2, notch at the top
right), with its own pin places on A0's edges in A0's order.

![Routed layout of btb, revision F0](runs/btb_f0_routed.png)

The routed L outline of F0 (114.5 x 114.5 um, 13,106 um2, notch at the top
right): T0 and T1 on top, T2 and T3 and then T4 facing the stacked metadata
halves along the bottom, the region table zone between the rows. F1 has
F0's outline, pins and macro places, with its own cells and routing
(`runs/btb_f1_routed.png`, `runs/port_mends.rst`).

Release 1.0 is A0 and B0 at b67f304 (`runs/release_1.0.rst`), release 1.1
adds C0 at 50da853 (`runs/release_1.1.rst`), release 1.2 adds D0 and D1 at
7e095fb (`runs/release_1.2.rst`), and release 1.3 adds E0 at 61790e8
(`runs/release_1.3.rst`). Release 1.4 is A0, B0, C0, D0, D1, E0 and F0 at
e0ddd24 (`runs/release_1.4.rst`). Release 1.5 adds F1: it is A0, B0, C0,
D0, D1, E0, F0 and F1 at 621483e (`runs/release_1.5.rst`). A clean clone of
621483e with an empty build folder passed `make signoff` (SIGNOFF PASS on all
nine with the record check, and 89 of 89 project checks,
`runs/signoff_621483e.txt`) and then `make release` on all nine (91
min), and `make handoff` read back the views of all seven, with the spare
lists of D1, E0, F0 and F1, their timing equal to sign-off's to the 0.1 ps.
E0 and F1 as released in 1.5 are without the port fixes and mends that later
commits make in both.

## Targets and results

The figures of A0, ECO 1, B0, C0, D0, D1 and F0 come from the clean `make
signoff` of a clean clone of 621483e, which rebuilt all nine revisions from
an empty build folder (`runs/signoff_621483e.txt`). Those of E0 and F1, which
now carry the port fixes and mends, come from their whole sign-offs with the
record written, E0's at 6b5a98e and F1's at fa322bb
(`runs/signoff_fa322bb.txt`, `runs/port_mends.rst`). E0's, F0's and F1's run
records (`runs/e0.rst`, `runs/f0.rst`, `runs/f1.rst`, `runs/port_fixes.rst`,
`runs/port_mends.rst`) give their zones and routing. The utilization at the floorplan
comes from `make place` on 69b9343 for A0 and from the flow's logs for E0 and F0.
The limits of C0, D0, D1, E0, F0 and F1 differ from A0's and B0's where the
table gives two values.

| Target | Limit, A0 and B0 / C0, D0, D1, E0, F0, F1 | A0 | B0 | C0 | D0 | D1 | E0 | F0 | F1 |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV, both modes | 1,067 ps / 937.5 ps, slack >= 0 | +22.5 ps, on the 620 ps bound of the ECO 1 provisions | +27.0 ps | +68.9 ps | +48.5 ps | +48.5 ps | +36.8 ps | +48.2 ps | +39.5 ps |
| Hold at FF, both modes | slack >= 0 | +6.1 ps | +5.9 ps | +8.4 ps | +6.1 ps | +6.2 ps | +8.3 ps | +4.6 ps | +7.1 ps |
| Skew at port registers, clock slew at TT | 53 ps / 46.9 ps, 60 ps | 47.6 ps, 35.0 ps | 47.6 ps, 35.5 ps | 37.8 ps, 32.7 ps | 27.0 ps, 29.7 ps | 27.0 ps, 29.7 ps | 28.5 ps, 26.9 ps | 26.0 ps, 29.4 ps | 22.1 ps, 28.3 ps |
| Port budgets, `lkp_*` in, `lkp_*` and `pred_*` out, `upd_*` | 375, 425, 535 ps / 330, 375, 470 ps | met | met | met | met | met | met | met | met |
| Sustained lookup rate, last half of the workload | 100% | 100% | 100% | 100% | 100% | 100% | 100% | 100%, nothing subtracted | 100%, no forced write slot in the window |
| Latency, port to port | at most 4 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles | 2 cycles |
| SLVT share of cells | at most 35% | 9.4% | 9.5% | 16.5% | 7.6% | 7.6% | 5.0% | 2.5% | 3.4% |
| Utilization of the L | 46% at the start; E0's, F0's and F1's 51% | 46.6% at the floorplan, 50.1% routed | 50.2% routed | 49.8% routed | 50.4% routed, spares in | 50.4% routed | 51.6% at the floorplan (E0's 51%), 57.0% routed | 50.7% at the floorplan (F0's 51%), 56.0% routed | 51.1% at the floorplan in F0's core box, 56.7% routed |
| Outline (`die_area_um2`) | one L, at most 26,320 um2; at most 23,680 um2 for E0; none for F0 and F1 | 26,314 um2 | 26,314 um2, the same outline | 26,314 um2, the same outline and pins | the same | the same | 23,372 um2, its own L (at most 23,680) | 13,106 um2, its own L (no box goal) | 13,106 um2, F0's outline |
| Edges over the router's reserve before detailed routing | none for C0, D0, E0, F0 and F1 | 53 | 89 | 0 | 0 | D0's routing, 29 nets rerouted | 0 at 4 threads (1 with the port fixes alone, 0 as released) | 0 at 4 and at 8 threads | 0 at 4 threads |
| Spare cells | about 1 to 2% of the cell area, a group within about 20 um of every cell | |  | | 540 in 38 groups, 1.4% | 13 used, 527 left | 652 in 46 groups, 1.6%, every cell within 18.3 um | 428 in 30 groups, 1.7%, every cell within 17.9 um | 470 in 33 groups, 1.8%, every cell within 18.5 um |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage, lines and branches | 90% each | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Routing, LVS, DRC | clean, no class beyond a stock block's | clean, M2 to M7 | clean, M2 to M7 | clean, M2 to M7 | clean, M2 to M7 | clean, M2 to M7 | clean, M2 to M7 | clean, M2 to M7 | clean, M2 to M7 |
| Static IR drop, worst rail | at most 3% | 1.66% at 72.6 mW | 1.66% at 72.7 mW | 1.88% at 82.4 mW | 1.88% at 82.8 mW | 1.88% at 82.8 mW | 2.44% at 82.4 mW, E0's bumps | 2.72% at 54.2 mW, F0's bumps | 2.72% at 54.1 mW, F0's bumps |
| Size, synthesized | at most 1.5 x 54,000 cells; 1.5 x 38,000 for F0 and F1 | 26,683 | 27,185 | 26,769 | 26,769 | 27,303 | 27,727 | 18,125 | 18,678 |
| ECO cells added and moved | at most 150 and 400 per ECO; 0 and 0 for D1 | | ECO 1: 113 and 79, ECO 2: 33 and 1 | |  | 0 and 0, base layers unchanged | |  | |
| Equivalence of the netlists with their RTL | proved | the equivalence checker (placed) and sign-off | the equivalence checker (final) and sign-off | the equivalence checker (synthesized, placed, final) and sign-off | the equivalence checker (synthesized, placed, final) and sign-off | the equivalence checker (final) and sign-off | the equivalence checker (synthesized, placed, final) and sign-off | the equivalence checker (synthesized, placed, final) and sign-off | the equivalence checker (synthesized, placed, final) and sign-off |
| Hand-off timing against sign-off, each corner and mode | within 2 ps | within 0.1 ps at all 12 | within 0.1 ps at all 12 | within 0.1 ps at all 12 | not built; D1's views stand for it | within 0.1 ps at all 12 | within 0.1 ps at all 12 | within 0.1 ps at all 12 | within 0.1 ps at all 12 |

The figures of SRAM paths and of power and drop rest on the SRAMs'
typical-only views and stated macro power, so they are estimates there.
ECO 1's own sign-off passes too, at +45.5 ps setup and +6.1 ps hold, with
113 cells added and 79 moved (`runs/eco_route.rst`). C0's routed ECO stage
gave two clock gates more drive and moved only them (`runs/c0.rst`). D1
changes 12 masks, M2 to M7 and V1 to V6 (`make d1-masks`, `runs/d1.rst`).
The mutant counts of D0 and D1 include the region-search extra bench, which
sign-off does not count at a release, where they are 28 of 30.

## Status

Closed:
- Specification, interface specification, design review record and
  integration notes (`doc/`), with revision B0's ECO 1 behaviour, its
  `CTRL.REGION_BLOCK` bit, the ECO stages, and what an integrator needs of
  pins, clocks, resets, scan, power and the hand-off views. They also give
  the forced write's 33rd cycle, the stage and latency of
  `CTRL.PREDICT_EN`, the metadata of an undelivered prediction, the stall
  count, the hand after a core reset, array reads of absent entries,
  `pred_hit` and `pred_target` at a core reset, withdrawn updates, accesses
  let through by the APB side's synchronized state, and a restart in a
  target lookup's cycle that meets a forced slot.
- Revision A0: RTL frozen at 69b9343, signed off under the locked limits of
  54,000 planned cells and the outline goal (`runs/signoff_a0_a969150.txt`).
- ECO 1 and ECO 2 as make stages on the routed databases that make rebuilds
  from the frozen A0 (`make eco1`, `make b0`). Each applies its patch in
  `eco/` to a copy of the RTL and bench, patches the routed netlist at gate
  level, places, routes and repairs it in a copy of the routed database with
  the clock tree, macros, pins and grid held, splices its new flops into the
  clock leaf and scan chain of an anchor flop, and proves its final netlist
  equal to its patched RTL.
- The whole sign-off of A0, ECO 1 and B0, each with its own configuration,
  frozen table and goals, and the project's checks on each final layout
  (floorplan and macro places, SLVT share, four-state reset, scan shift
  through all eight chains).
- The patched bench: `use_alternate` trains the ECO 1 counter up and down
  and checks which target each branch delivers, and `region_block` and
  `region_block_resets` test the ECO 2 bit in mid-traffic, across each reset
  alone and in the first cycle after each. The alternate-chain mutant that
  survived on A0 is caught on ECO 1 and B0.
- The reference model checks every region allocation against the valid
  region entries in every run (`make sim-region-bad` shows it fail).
- CI runs coverage beside the bench and the mutants.
- Speed grade C0 at 937.5 ps: its timing budget beside B0's routed figures
  (`doc/spec.rst`, Timing budget), its own flow variant from synthesis to
  GDS in A0's outline, with no edge over the router's reserve before
  detailed routing, a routed ECO stage for the last violations (`make
  c0-eco`), and its whole sign-off with the project's checks (floorplan
  with pins and outline held to A0's, SLVT share, four-state reset, scan
  shift, the equivalence of its synthesized, placed and final netlists with
  its RTL). C0 needed no
  RTL change, so its RTL is B0's (`runs/c0.rst`). CI runs C0's flow through
  placement, its early sign-off, placed equivalence and floorplan check.
- The router's 224 markers at the notch's pins, read from the layout: each
  lies on the die's edge against the notch, which the router takes for an
  obstruction, no shape lies in the notch, and sign-off's DRC and routing
  checks are clean (`runs/c0.rst`, Router markers at the notch).
- The hand-off views of A0, B0, C0, D1, E0, F0 and F1 (`make handoff-a0`
  to `handoff-f1`), written, read back and timed within 2 ps of sign-off at
  every corner and mode (`runs/handoff_timing.rst`, `runs/release_1.4.rst`,
  `runs/release_1.5.rst`), with D1's, E0's and F0's spare lists as hand-off
  items and F1's, all four copied into the views by `make handoff-spares`.
- Release 1.0: the release bars pass on A0, ECO 1 and B0 with nothing open
  (`make release`, `runs/release_1.0.rst`).
- Release 1.1: the release bars pass on A0, ECO 1, B0 and C0 with nothing
  open (`runs/release_1.1.rst`).
- Revision D0 (`make d0-final`): C0's RTL with spare cells placed by a
  written plan (`doc/spec.rst`, Spare cells), their flops on the clock trees'
  root nets and inside the scan chains, their list as a hand-off item
  (`make d0-spares`), and their rules checked on the placed and final
  layouts with five failing cases (`make d0-spares-placed d0-spares-bad`).
  The clock tree hook sizes the clock gates, so D0 meets the port-register
  skew bar with no routed ECO, and every other supply stack in the region
  table's zone is dropped, which halves the horizontal tracks the stacks
  take there (`make zone-gcells`, `runs/d0.rst`). D0 reaches detailed
  routing with no edge over the reserve, spares in, at 4 threads, and the
  equivalence checker proves its synthesized, placed and final netlists
  equal to its RTL. CI runs D0's flow through placement with the spares,
  its early sign-off, placed equivalence, floorplan and spare checks.
- Revision D1 (`make d1-final`): `CTRL.ALT_DISABLE` as a metal-only ECO on
  D0's final database from 13 spare cells, no cell added, moved or resized,
  with sign-off's frozen check holding D0's base layers, pins, outline and
  clock tree. The equivalence checker proves its final netlist equal to its
  patched RTL, `make d1-masks` lists the 12 masks it changes, and its bench
  sets and clears the bit in mid-traffic and around each reset
  (`runs/d1.rst`).
- The two region-search mutants that survived since release 1.0 are caught
  on D0 and D1 by `region_multi`, which plants one base in several region
  entries and checks `ERR.REGION_MULTI`, the lowest-index choice and the
  hand compare (`runs/region_search.rst`). CI runs D0's and D1's benches
  with coverage and mutants.
- Release 1.2: the release bars pass on A0, ECO 1, B0, C0, D0 and D1 with
  nothing open (`runs/release_1.2.rst`).
- Revision E0 (`make e0-final`): D1's function in a copy of the RTL, rebuilt
  from synthesis with D0's spare plan in an L sized from the 23,680 um2 goal
  and the macro rows (23,372 um2, notch 22.3%, 51% at the start). Three
  recorded floorplans took the notch corner to no edge over the router's
  reserve at 4 and 8 threads: notch pins clear of the corner on two layers,
  prediction buffers under their pins, and a partial blockage at the corner
  during global placement (`runs/e0.rst`; with the port fixes one edge of
  one track was left, `runs/port_fixes.rst`, and with the mends and every
  fourth zone stack none, `runs/port_mends.rst`). SIGNOFF PASS with the record
  check; the project's checks on the final layout (the floorplan check on
  E0's fixed figures with its failing cases, SLVT, four-state reset, scan
  shift, bench and port figures, spare rules with the reach on the placed
  and final layouts); the equivalence checker on its synthesized, placed and
  final netlists; its hand-off views and spare list, read back within
  0.1 ps. The corner's track budget, M7 straps and stacks counted, is in
  `make zone-gcells`. CI runs E0's flow through placement, its early
  sign-off, placed equivalence, floorplan check and failing cases, placed
  spare check, bump plan check and bench with coverage and mutants, its
  groups side by side.
- Release 1.3: the release bars pass on A0, ECO 1, B0, C0, D0, D1 and E0
  with nothing open (`runs/release_1.3.rst`).
- Release 1.4: the release bars pass on A0, ECO 1, B0, C0, D0, D1, E0 and
  F0 with nothing open (`runs/release_1.4.rst`).
- Release 1.5: the release bars pass on A0, ECO 1, B0, C0, D0, D1, E0, F0
  and F1 with nothing open, at 621483e (`runs/release_1.5.rst`).
- Revision F0 (`make f0-final`): E0's function with one patch,
  `f0/f0.patch`, on a copy of E0's RTL and bench: five 128x64 two-port
  register files with both ways of a set in one word, 32-bit entries, a
  7-bit index and 6-bit tag, 64 region entries, writes on the write ports
  held one cycle by the same-word rule (compared beside the hash), no write
  slot, and a target that starts on its credit whatever `lkp_restart` is.
  The project's own register-file model flags a read and a write of one
  word in one cycle. The bench, patched for F0 with its model at F0's sizes,
  adds `same_word`, `way_mask`, `consecutive_merge`, `deep_merge`,
  `reset_held_address` and `region_wrap`, and shows the lookup rate at 100
  with nothing subtracted and no target dropped. Outline from the 51% start
  and the macro rows (13,106 um2, notch 22.1%, 50.7% at the start), eight
  recorded floorplans to no edge over the reserve at 4 and 8 threads and
  routing clean, and a grid that holds the metadata corner at 2.72%
  (`runs/f0.rst`). SIGNOFF PASS with the record written; the project's
  checks on the final layout (the floorplan check on F0's figures with its
  failing cases, SLVT, four-state reset, scan shift, bench and port
  figures, spare rules with the reach on the placed and final layouts, bump
  plan); the equivalence checker on its synthesized, placed and final
  netlists; its hand-off views and spare list, read back within 0.1 ps.
  CI runs F0's flow through placement, its early sign-off, placed
  equivalence, floorplan check and failing cases, placed spare check, bump
  plan check and bench with coverage and mutants.
- Revision F1 (`make f1-final`): the forced write slot bounds the head's
  wait, and the bench adds `bounded_wait`, `bounded_wait_short`,
  `forced_write_array` and `held_array`, with `upd_ready` back within 14
  cycles and F0's unreached cases (the T4 hold, array reads held against the
  head) reached (`runs/f1.rst`). Released in 1.5 as a metal-only ECO on F0's
  final database from 12 of F0's spare cells, with the frozen check holding
  F0's base layers; its ECO scripts run at 5743cc1 (`make f1-budget f1-eco
  f1-final f1-masks f1-drain-slack f1-equivalence-bad` there) and stay in the
  tree outside the build and CI (`flow/f1_eco.tcl`,
  `tests/cases/f1_response_reset_level.sed`). With the port mends F1 is
  built from its own synthesis on F0's die (`flow/config_f1.mk` holds F0's
  core box), and the floorplan check holds its outline, pins and macros to
  F0's placed layout (`make f1-check-floorplan`). SIGNOFF PASS with the
  record written; the project's checks on the final layout (floorplan,
  SLVT, four-state reset, scan shift, bench and port figures, spare rules on
  the placed and final layouts, bump plan); the equivalence checker on its
  synthesized, placed and final netlists (`runs/port_mends.rst`). CI runs
  F1's flow through placement with its early sign-off, placed equivalence,
  floorplan, spare and bump checks, and its bench with coverage and mutants.
- Port fixes in E0 and F1 (`runs/port_fixes.rst`): `e0/port_fixes.patch`
  on D1's copy and `f1/port_fixes.patch` after `f1/f1.patch` change the
  restart credit rule, the forced array read's place in the slot plan (E0;
  F1 had it already), the APB answer's reset and the region allocation's
  stall, and add a test of each fault to the revision's bench. Every test
  fails without the fixes (`make sim-e0-port-faults-bad sim-f1-port-bad`,
  both in CI) and passes with them, with coverage at 100% and mutants at
  30 of 30 (E0) and 29 of 30 (F1). F0's copy is taken from D1's, so F0
  keeps its RTL, and its final DEF is release 1.5's bit for bit. E0 is laid
  out again with its entry clock gates held at the zone's left edge, the
  channels held to 30% and a 16 um corner hold.
- Port mends in E0 and F1 (`runs/port_mends.rst`): `e0/port_mends.patch`
  and `f1/port_mends.patch`, after the port fixes, make the region hand move
  in one cycle to the first free entry after the one taken, searched from
  registers, so allocations follow second chance and no decision waits for
  the hand, and keep the core from taking a request after a core reset
  until it has seen the request low, so the answer stays as given until the
  APB side has completed the access. `second_chance` and
  `reset_answer_hold` (with the answer probe, `make sim-e0-answer-hold
  sim-f1-answer-hold`) fail on the RTL before the mends (`make
  sim-e0-port-mends-bad sim-f1-port-mends-bad`, all four in CI) and pass
  after them. The response crossing's reason in E0's and F1's sign-off
  configurations states the mended rule. E0 is laid out again with every
  fourth zone stack and reaches detailed routing with no edge over the
  reserve. F1 is laid out from synthesis with its table channels held to
  25%, also with none. Both pass their whole sign-offs with the record
  written and all their project checks, and the equivalence checker proves
  their synthesized, placed and final netlists equal to their RTL.
- The question left open in F0's record is answered: F0's mean insertion is
  50 ps above E0's because its register tree has about three more buffer
  levels, a serial trunk of small buffers near the root, while its clock
  gates and wires cost less than E0's (`make clock-split-e0 clock-split-f0`,
  `runs/f1.rst`).

Open:
- Revisions that are not rebuilt keep the faults that the port fixes and
  mends remove (`doc/spec.rst`, Revisions without the port fixes). E0 and F1
  with the port fixes alone (5c7ff28 to 5743cc1) were never released:

  | Revision | Restart at the last updated prediction never accepted at 31 outstanding | APB array read held off by forced writes | Core-domain access cut by a core reset ends OKAY with zero data | Lookups lost while the engine waits for the region hand | Referenced regions replaced while free entries are left | Answer changed by a core reset while the APB side samples it |
  |---|---|---|---|---|---|---|
  | A0, ECO 1, B0, C0, D0, D1 | yes | yes | yes | yes | no | yes |
  | E0 as released in 1.3, 1.4 and 1.5 | yes | yes | yes | yes | no | yes |
  | F0 | yes | no | yes | yes | no | yes |
  | F1 as released in 1.5 | yes | no | yes | yes | no | yes |
  | E0 and F1 with the port fixes alone | no | no | no | no | yes | yes |
  | E0 and F1 with the port fixes and mends | no | no | no | no | no | no |

- E0 and F1 with the port mends have each passed a whole sign-off with the
  record written (E0 at 6b5a98e, F1 at fa322bb, `runs/signoff_fa322bb.txt`).
  A clean `make signoff` of 6ccd1fb then passed on all nine with the record
  checked and 89 of 89 project checks, in 111 min, and `make release-e0
  release-f1` passed in the same clone (`runs/signoff_6ccd1fb.txt`). A0 to
  D1 kept release 1.5's final DEFs bit for bit, and E0 and F1 gave their
  sign-offs' DEFs. F0 there carried E0's new zone stack setting through its
  included settings; 1fb9422 restores F0's, and F0's final DEF is again
  release 1.5's bit for bit, but no whole sign-off of all nine has run at
  that commit, and `make release` has not run on A0 to D1 and F0 with these
  commits. No release is declared with the mends.
- E0's worst static drop rose from 2.09% to 2.44% with every fourth zone
  stack, and its placed slack is -38.1 ps, which the repair after the tree
  recovers. F1's region zone is fuller than F0's (about 48% against 46.9%).
- The port-fault tests have narrow margins: the late core reset shows the
  fault only in the last 6 to 8 ns of a 39 ns access, the region churn
  tests depend on where blocks fall (F1's runs 15,360 cycles, since one of
  five seeds of a shorter run passed without the fixes), the ports cannot
  count the two updates held in the engine's input buffer, fault 1 is
  tested in one form, and `array_under_writes` fetches along the predicted
  path while the branch unit reports other targets.
- The port-mend tests: the answer's change shows only through the probe,
  which reads the RTL's signal names, since a two-state run at the ports
  accepts either answer. Some of their checks were not seen to fail on a
  bad input, E0's new-region bypass count sits at its minimum, and F1's
  `regions` and `reset_restart` fail checks that predate the mends at seeds
  other than the bench's (`runs/port_mends.rst`).
- F0's spare TIEHI cells have no net, so a metal-only ECO on F0 under a goal
  of no cells added cannot use them.

- The LEF abstract draws the L as obstructions only, since the kit has no
  overlap layer, so a placer at the top still sees the notch as the block's
  (Appenzell-BTB integration notes, Hand-off views).
- The ECOs' incremental routing leaves more global-route edges over the
  router's reserve (53 on A0, 98 after ECO 1, 89 on B0), all with free
  tracks. Detailed routing closes with no marker beyond the notch's, and
  sign-off's routing check passes, but the count was not held at A0's. B0
  stays as released. C0 starts detailed routing with none.
- The router's 224 markers at the notch stay on every revision, since the
  pins must touch the die's edge where they are. They are not shape errors.
- Two of sign-off's 30 mutants survive on ECO 1, B0 and C0, and three on A0,
  whose third is the alternate-chain mutant that only metadata shows there.
  Those revisions keep their benches as released. D0's and D1's extra bench
  `region_multi` catches the two, but sign-off counts an extra bench only
  outside a release, so the release runs count them as survivors (28 of
  30).
- `region_multi` plants its pairs through `scan_en`, which opens every
  region entry's clock gate in the RTL. Sign-off refuses a deposit from the
  bench into the design, and its mutants run on a flattened netlist where
  the entries have no names. The specification does not define the region
  table under `scan_en`, so a recoded table would fail the test's read-back
  rather than pass unseen.
- The gate-level ECO patch (`scripts/eco_patch.py`) matches nets by their
  values on random patterns, and its own check is a simulation. B0's first
  patches passed that check and failed the equivalence check and the gate
  simulation. The proof of each final netlist, by the equivalence checker
  and by sign-off, is what the ECOs rest on.
- The equivalence checker finds no partner for the clock tree's copies of
  the region table's clock gates, so the checker's copy of a routed netlist
  has them folded into their gates (`scripts/merge_gate_copies.py`), after a
  check that each copy takes its gate's inputs.
- ECO 2 does not hold the region hand or the referenced bits while regions
  are blocked (design review row 26).
- C0's overflow settings were found by judging changes at global routing,
  where the count moved by tens of edges between placements that differ
  little. D0 keeps them: with D0's grid and A0's densities, global routing
  left 44 edges, all at the notch's corner rather than at the supply stacks
  (`runs/d0.rst`). D0's flow at 8 threads gives its 4-thread global routing
  bit for bit (`runs/e0.rst`), but other settings were not tried at other
  thread counts.
- D1's ECO script finds the D0 nets it taps by name and checks the kind of
  cell that drives each, so it serves D0 as built and stops on any other.
- D1's crossing runs 111 um from the APB group's buffer to the synchronizer
  beside the use-alternate counter, under the crossing's one-period bound
  (+694.7 ps at SS).
- E0's region table zone is 5,808 um2, 15% smaller than D0's, and holds 53%
  cells with the port mends: at a 22% notch the strip between the table rows
  is all the fence can take, so not all of E0's area came out of the arms
  and channels. Its routing room comes from the corner measures and every
  fourth rail stack in the zone.
- Left of the repeated-code review: E0's and F0's layout targets in
  `e0/e0.mk` and `f0/f0.mk` have the shape of D0's, and F1's RTL, lint,
  bench, layout and equivalence targets in `f1/f1.mk` that of F0's (small
  make rules); F1's spare
  wiring in `flow/f1_eco.tcl` has the shape of D1's, each a list of
  different nets over the procedures that both now take from
  `flow/eco_spares.tcl`; the
  DEF's die corners are read by two small inline scripts (the floorplan
  failing cases, in database units, and the bump plan checks, in microns);
  the zone gcell report's corner section sweeps tracks over six layers with
  code of its own beside the zone section's three-layer sweep; the
  register-file model's read and write stamp blocks mirror each other; and
  F0's `deep_merge` test works out ECO 1's alternate delivery itself for its
  last lookups rather than asking the model. In F1's ECO script, which runs
  at 5743cc1, the search for the nearest tie-low net has the shape of the
  spare search in
  `flow/eco_spares.tcl` (`take_spare` also marks the cell used, so the two
  were not merged), its new path list that of its own earlier entries, its
  net walk through combinational cells that of the floorplan check's scan
  chain walk, and its spare wiring that of D1's.
- E0's bumps are an assumed plan, A0's checkerboard moved 4 um down to fit
  E0's die. A top with another bump grid must check the drop again.
- F0's drop margin is 0.28 points on VDD, at the metadata halves in the
  die's lower right corner, 30 um and more from the nearest VDD pads of an
  assumed bump plan (E0's checkerboard at E0's origin). Only four columns
  of pads fit F0's die, so no origin serves both that corner and T0's; the
  fix was the metadata grid's own M7 straps and 1.98 um M9 straps.
- One of F0's 30 mutants survives: it moves the reset of
  `u_write_queue.word_q[0]`, which no output can show, but sign-off's proof
  did not finish on it and a bounded search of a miter reached 7 cycles
  only, so it rests on reasoning (`runs/f0.rst`).
- F0's bench lowered some coverage goals that its at-once write drain no
  longer reaches (write merges in `taken_chains`, queue depth in
  `write_pressure`), `phase_change` saw one ageing draw after its phase
  change, the same-word hold was not seen on T4, and the hold of an array
  read against the queue's head was not reached. F0 keeps its bench as
  released; F1's bench reaches the last two and brings back the forced-write
  and full-queue goals.
- In F0 a fetch side that looks up one set in every cycle holds a queued
  write to that set's word for as long; merges keep the queue from growing,
  so nothing deadlocks. F0 stays as released; F1 bounds the wait.
- F1's force is decided from registers, which see a write one cycle late,
  so a held head costs two lookup slots (the second writes the next head or
  nothing), and a head that leaves after three waits still forces a slot
  behind it: nothing is forced only up to two waits, one fewer than W-1.
  The sustained workload has no forced slot. F1's three new flops clear from
  the write queue's reset rather than from a reset term of their own.
- F1's bench folds its four tests into the `stale_tag` run, since sign-off
  takes twelve runs at most. `deep_merge`'s goal for provider-write merges
  behind the head came down from 6 to 5, because every head now leaves at
  its forced slot, and write merges in `taken_chains` and the queue depth in
  `write_pressure` stay at F0's lowered goals (they are reached in
  `deep_merge` and `bounded_wait`). The model's array-read timing assumes a
  settled APB side, and the writer streams run with zero history.
- One of F1's 30 mutants survives: it moves a reset write of
  `u_write_queue.word_q` to another entry, which no port can show, since a
  word is written before its entry is valid; sign-off's proof did not
  finish on it, so it rests on reasoning.
- D0's and D1's final layouts have cells up to 28.5 um from a spare group
  (two clock buffers and 13 hold buffers that the tree and hold repair put
  in after the groups), found by the spare check's reach rule, which D0's
  plan applied only at insertion. The rule is held on D0's placed layout
  and on E0's placed and final layouts, not on D0's and D1's final ones,
  which stay as released.

## Running

The project needs the installed `signoff` command, the OpenROAD flow scripts
and the tools listed in `tools/README.rst`, which says which tool runs each
step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks (`make ci`), their groups side by side, about 20 minutes beside a whole sign-off |
| `make bench` | the testbench on the A0 RTL through `signoff` |
| `make function` | the testbench, coverage and the mutants on A0 |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make check-floorplan check-vt check-scripts` | the project's own layout checks, and their failing cases |
| `make sim-xcheck` | four-state reset simulation |
| `make sim-meta sim-region-bad` | metadata writes against the model, and the region uniqueness check's failing case |
| `make final` | clock trees, routing, fill and GDS of A0 into `build/flow` |
| `make eco1-bench b0-bench` | the patched bench on the ECO 1 and B0 RTL through `signoff` |
| `make eco1-function b0-function` | the same with coverage and mutants |
| `make eco1 eco1-final` | ECO 1 on the routed A0 database, then fill, the final report and GDS |
| `make b0 b0-final` | ECO 2 on the routed ECO 1 database, giving B0 |
| `make eco1-equivalence b0-equivalence` | each ECO's final netlist against its patched RTL |
| `make c0-bench c0-function` | the bench, coverage and mutants on C0's RTL through `signoff` |
| `make c0-place c0-grt c0-route` | C0's flow under its own variant, from synthesis at 937.5 ps |
| `make c0-eco c0-final` | C0's routed ECO stage, then fill, the final report and GDS |
| `make c0-synth-equivalence c0-place-equivalence c0-equivalence` | C0's synthesized, placed and final netlists against its RTL |
| `make d0-bench d0-function` | the bench, with `region_multi`, coverage and mutants on D0's RTL through `signoff` |
| `make d0-place d0-final` | D0's flow under its own variant, spare cells in, from synthesis to GDS |
| `make d0-synth-equivalence d0-place-equivalence d0-equivalence` | D0's synthesized, placed and final netlists against its RTL |
| `make d0-spares d0-spares-placed d0-spares-bad` | D0's spare list and rules on its final and placed layouts, and their failing cases |
| `make zone-gcells ODB=...` | open horizontal tracks and router use in the region table zone of a global-routed database, and the track budget at the notch's inside corner |
| `make d1-bench d1-function` | the same on D1's patched RTL and bench |
| `make d1-eco d1-final` | D1's metal-only ECO on D0's final database, then the final report and GDS |
| `make d1-equivalence d1-spares d1-masks` | D1's final netlist against its RTL, its spare list, and the masks it changes |
| `make e0-bench e0-function` | the bench, with `region_multi`, coverage and mutants on E0's RTL through `signoff` |
| `make sim-e0-port-faults-bad` | E0's four port-fault tests on E0's RTL before the fixes (D1's), each of which must fail |
| `make sim-e0-port-mends-bad sim-e0-answer-hold` | E0's port-mend tests on E0's RTL before the mends, each of which must fail, and the answer test with its probe on E0's RTL, which must pass |
| `make e0-place e0-final` | E0's flow under its own variant in its smaller L, spare cells in, from synthesis to GDS |
| `make e0-synth-equivalence e0-place-equivalence e0-equivalence` | E0's synthesized, placed and final netlists against its RTL |
| `make e0-check-floorplan e0-check-floorplan-bad` | the floorplan check on E0's fixed figures, and its failing cases |
| `make e0-spares e0-spares-placed e0-bumps` | E0's spare list and rules with the reach, and its bump plan against the generator |
| `make stage-slack-d1 stage-slack-e0 stage-slack-f0 stage-slack-f1` | the worst setup and hold paths of each mode, S3a's and the table write enables' on the hand-off views |
| `make sim-register-file sim-register-file-bad` | the register-file model's own bench, and its same-word error on a bench that must fail |
| `make f0-bench f0-function` | the bench, coverage and mutants on F0's patched RTL and bench through `signoff` |
| `make f0-place f0-final` | F0's flow under its own variant in its own L, spare cells in, from synthesis to GDS |
| `make f0-synth-equivalence f0-place-equivalence f0-equivalence` | F0's synthesized, placed and final netlists against its RTL |
| `make f0-check-floorplan f0-check-floorplan-bad` | the floorplan check on F0's fixed figures, and its failing cases |
| `make f0-spares f0-spares-placed f0-bumps` | F0's spare list and rules with the reach, and its bump plan against the generator |
| `make f1-bench f1-function` | the bench, coverage and mutants on F1's patched RTL and bench through `signoff` |
| `make sim-f1-bound-bad` | F1's bounded-wait test on F0's RTL, which has no forced write slot and must fail |
| `make sim-f1-port-bad` | F1's three port-fault tests on F1's RTL without `f1/port_fixes.patch`, each of which must fail |
| `make sim-f1-port-mends-bad sim-f1-answer-hold` | F1's port-mend tests on F1's RTL without `f1/port_mends.patch`, each of which must fail, and the answer test with its probe on F1's RTL, which must pass |
| `make f1-place f1-final` | F1's flow under its own variant on F0's die, spare cells in, from synthesis to GDS |
| `make f1-synth-equivalence f1-place-equivalence f1-equivalence` | F1's synthesized, placed and final netlists against its RTL |
| `make f1-check-floorplan f1-early` | the floorplan check with F0's figures and F0's outline, pins and macros as the reference, and the early sign-off of F1's placed layout |
| `make f1-spares f1-spares-placed f1-bumps` | F1's spare list and rules with the reach, and F0's bump plan on F1's die |
| `make clock-split-e0 clock-split-f0` | each register's `core_clk` insertion split into buffer levels, clock gates and wire, by depth from the root |
| `make signoff` | A0, ECO 1, B0, C0, D0, D1, E0, F0 and F1 to GDS, the whole sign-off of each into `build/signoff/{a0,eco1,b0,c0,d0,d1,e0,f0,f1}`, and the project's own checks on each final layout |
| `make signoff SIGNOFF_RECORD=--record` | the same, renewing `runs/signoff.csv` after a change that moves its figures |
| `make release` | `signoff run --release` on the nine layouts that `make signoff` left |
| `make handoff` | the hand-off views of A0, B0, C0, D1, E0, F0 and F1 from their routed databases, read back and timed against sign-off, with D1's, E0's, F0's and F1's spare lists, in `build/handoff` |
| `make handoff-check-bad` | the comparison of hand-off timing with sign-off, on inputs on which it must fail |
| `make routed-picture d1-picture e0-picture f0-picture f1-picture` | the routed layout pictures in `runs/` |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the frozen A0 design, one module per file |
| `eco/` | the ECO patches, their design descriptions and make rules |
| `c0/` | speed grade C0's design description and make rules |
| `d0/`, `d1/`, `e0/`, `f0/`, `f1/` | revisions D0's, D1's, E0's, F0's and F1's design descriptions and make rules, and the patches of E0, F0 and F1 |
| `macros/` | simulation models of the SRAM and register-file macros |
| `tb/` | reference model and testbench |
| `flow/` | constraints and the layout scripts and settings |
| `tools/` | make include and scripts that call the tools |
| `scripts/` | the project's own checks and the gate-level ECO patch |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the layout pictures |
| `tests/cases/` | inputs that the project's checks must reject |
