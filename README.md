# Appenzell-BTB

Appenzell-BTB is the branch target predictor of the big application core. It
takes a 48-bit fetch address every cycle and returns a hit flag, a target and a
queue tag two cycles later. Targets are kept compressed: five tables of two
256-entry ways (ten `fakeram7_256x34` macros) hold a 16-bit offset and a
7-bit pointer into 128 region bases kept in flip-flops, and a 32-entry
metadata queue (two `fakeregfile_32x46`) carries each prediction to its update.
It is one flat ASAP7 block, `btb`, at 937.5 MHz (1,067 ps).

Revision A0 is the frozen design. Revision B0 is built from the routed A0
database by two ECO stages: ECO 1 delivers the alternate hit's target for a
newly allocated provider under a use-alternate counter, and ECO 2 adds
`CTRL.REGION_BLOCK`, which keeps updates out of new regions
(`doc/spec.rst`, ECO 1 in revision B0, Region block and ECO stages).

![Routed layout of btb, revision B0](runs/btb_routed.png)

The routed L outline of B0 (162.4 x 162.0 um, notch at the top right). A0
and ECO 1 share the outline, the macros, the pins, the clock tree and the
grid.

Release 1.0 is A0 and B0 at b67f304: a clean clone's `make signoff` gave
SIGNOFF PASS on A0, ECO 1 and B0, `signoff run --release` passed on all
three (`make release`), and `make handoff` built and read back the views of
both revisions (`runs/release_1.0.rst`). Later commits change documents and
add the `release` target only.

## Targets and results

Every figure comes from one `make signoff` in a clean clone of b67f304, which
rebuilt A0, ECO 1 and B0 from an empty build folder and gave SIGNOFF PASS on
all three with the record check (`runs/signoff_b67f304.txt`). The
utilization at the floorplan comes from `make place` on 69b9343.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, both modes | 1,067 ps, slack >= 0 | +22.5 ps, on the 620 ps bound of the ECO 1 provisions | +27.0 ps |
| Hold at FF, both modes | slack >= 0 | +6.1 ps | +5.9 ps |
| Skew at port registers, clock slew at TT | 53 ps, 60 ps | 47.6 ps, 35.0 ps | 47.6 ps, 35.5 ps |
| Sustained lookup rate, last half of the workload | 100% | 100% | 100% |
| Latency, port to port | at most 4 cycles | 2 cycles | 2 cycles |
| SLVT share of cells | at most 35% | 9.4% | 9.5% |
| Utilization of the L | 46% at the start | 46.6% at the floorplan, 50.1% routed | 50.2% routed |
| Outline (`die_area_um2`) | one L, at most 26,320 um2 | 26,314 um2 | 26,314 um2, the same outline |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines and branches | 90% each | 100%, 100% | 100%, 100% |
| Routing, LVS, DRC | clean, no class beyond a stock block's | clean, M2 to M7 | clean, M2 to M7 |
| Static IR drop, worst rail | at most 3% | 1.66% at 72.6 mW | 1.66% at 72.7 mW |
| Size, synthesized | at most 1.5 x 54,000 cells | 26,683 | 27,185 |
| ECO cells added and moved | at most 150 and 400 per ECO | | ECO 1: 113 and 79, ECO 2: 33 and 1 |
| Equivalence of each ECO's netlist with its patched RTL | proved | | ECO 1 and B0 proved by the equivalence checker and by sign-off |

The figures of SRAM paths and of power and drop rest on the SRAMs'
typical-only views and stated macro power, so they are estimates there.
ECO 1's own sign-off passes too, at +45.5 ps setup and +6.1 ps hold, with
113 cells added and 79 moved (`runs/eco_route.rst`).

## Status

Closed:
- Specification, interface specification, design review record and
  integration notes (`doc/`), with revision B0's ECO 1 behaviour, its
  `CTRL.REGION_BLOCK` bit, the ECO stages, and what an integrator needs of
  pins, clocks, resets, scan, power and the hand-off views.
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
- The hand-off views of A0 and B0 (`make handoff`), written and read back.
- Release 1.0: the release bars pass on A0, ECO 1 and B0 with nothing open
  (`make release`, `runs/release_1.0.rst`).

Open:
- The LEF abstract draws the L as obstructions only, since the kit has no
  overlap layer, so a placer at the top still sees the notch as the block's
  (Appenzell-BTB integration notes, Hand-off views).
- The ECOs' incremental routing leaves more global-route edges over the
  router's reserve (53 on A0, 98 after ECO 1, 89 on B0), all with free
  tracks. Detailed routing closes with no marker beyond the notch's, and
  sign-off's routing check passes, but the count was not held at A0's.
- Two of sign-off's 30 mutants survive on ECO 1 and B0, and three on A0,
  whose third is the alternate-chain mutant that only metadata shows there.
  The two sit in the region search's multi-match flag and hand compare and
  need two valid region entries with one base. The reference model checks
  at every allocation in every run that no such pair is made, and no run
  has made one.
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
- The timer's read-back of B0's hand-off views gives +14.8 ps of setup at SS,
  where sign-off gives +27.0 ps. The difference was not looked into.

## Running

The project needs the installed `signoff` command, the OpenROAD flow scripts
and the tools listed in `tools/README.rst`, which says which tool runs each
step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks (`make ci`), about 7 minutes on 8 threads |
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
| `make signoff` | A0, ECO 1 and B0 to GDS, the whole sign-off of each into `build/signoff/{a0,eco1,b0}`, and the project's own checks on each final layout |
| `make signoff SIGNOFF_RECORD=--record` | the same, renewing `runs/signoff.csv` after a change that moves its figures |
| `make release` | `signoff run --release` on the three layouts that `make signoff` left |
| `make handoff` | the hand-off views of A0 and B0 from their routed databases, read back, in `build/handoff` |
| `make routed-picture` | the routed layout picture in `runs/` |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the frozen A0 design, one module per file |
| `eco/` | the ECO patches, their design descriptions and make rules |
| `macros/` | simulation models of the two SRAM macros |
| `tb/` | reference model and testbench |
| `flow/` | constraints and the layout scripts and settings |
| `tools/` | make include and scripts that call the tools |
| `scripts/` | the project's own checks and the gate-level ECO patch |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the layout picture |
| `tests/cases/` | inputs that the project's checks must reject |
