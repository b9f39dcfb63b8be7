# Appenzell-BTB

Appenzell-BTB is the branch target predictor of the big application core. It
takes a 48-bit fetch address every cycle and returns a hit flag, a target and a
queue tag two cycles later. Targets are kept compressed: five tables of two
256-entry ways (ten `fakeram7_256x34` macros) hold a 16-bit offset and a
7-bit pointer into 128 region bases kept in flip-flops, and a 32-entry
metadata queue (two `fakeregfile_32x46`) carries each prediction to its update.
It is one flat ASAP7 block, `btb`, at 937.5 MHz (1,067 ps).

![Routed layout of btb](runs/btb_routed.png)

The routed L outline (162.4 x 162.0 um, notch at the top right), from the
runs listed in `runs/runs.rst`. The RTL of revision A0 is frozen at 69b9343,
and the routed figures below come from the layout built from 072bd83.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1,067 ps, slack >= 0 | +22.5 ps routed and extracted, on the 620 ps ECO 1 provision bound, +50.2 ps on the clock | `make signoff`, 072bd83 |
| Hold at FF | slack >= 0 | +6.1 ps | `make signoff`, 072bd83 |
| Skew at port registers, clock slew at TT | 53 ps, 60 ps | 47.6 ps at SS, 35.0 ps | `make signoff`, 072bd83 |
| Sustained lookup rate | 100% | 100% | bench `workload` in `make signoff`, 072bd83 |
| Latency, port to port | at most 4 cycles | 2 cycles | bench `workload` in `make signoff`, 072bd83 |
| SLVT share of cells | at most 35% | 9.4% routed | `make check-vt-final`, 072bd83 |
| Starting utilization of the L | 46% | 46.6% floorplan, 50.1% routed | `make place` and `make check-floorplan-final`, 072bd83 |
| Outline | one L | bounding box 26,314 um2, L core 18,773 um2 | `make signoff`, 072bd83 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | `make signoff`, 072bd83 |
| Coverage, lines and branches | 90% each | 100%, 100% | `make signoff`, 072bd83 |
| Routing, LVS | clean | clean, M2 to M7 | `make signoff`, 072bd83 |
| DRC | no class beyond a stock block's | none beyond stock | `make signoff`, 072bd83 |
| Static IR drop per rail | at most 3% | 1.34% VDD, 1.66% VSS at 72.6 mW | `make signoff`, 072bd83 |
| Size | about 50,000 cells planned | 26,683 synthesized, 32,528 placed, at the largest region table | `make signoff`, 072bd83 |
| ECO 1 room: cells added, cells moved, S2 slack | at most 150, at most 400, slack >= 0 | 89, 0, +43.0 ps after a held repair on the placed A0 database | `make eco1-trial`, 02587dd |

## Status

Closed:
- Specification, interface specification and design review record (`doc/`).
- Full-size RTL with the reference model and a self-checking testbench, which
  passes on the RTL (`signoff run --only lock,design,bench`), and a wrapper
  that compares every metadata queue write with the model (`make sim-meta`).
- Constraints for the `func` and `shift` modes, synthesis with scan, the drawn
  L floorplan, grid, scan stitching and placement.
- Equivalence of the placed netlist with the RTL, the early constraint and tap
  check, the floorplan, threshold-voltage and four-state reset checks.
- Clock trees, hold and setup repair at both corners, routing on M2 to M7,
  fill and GDS, with an M7 to M9 supply mesh. The whole sign-off passes in both
  modes, and the scan shift simulation passes through all eight chains.
- The hand-off views (GDS, LEF abstract, Liberty and SPEF per corner,
  netlists, SDC of both modes), written from a routed database and read back
  by `make handoff`. They pass on the routed databases of A0, ECO 1 and B0.
- RTL freeze of revision A0 at 69b9343. A0 carries the ECO 1 provisions
  (`doc/spec.rst`, ECO provisions), and the ECO 1 trial on its placed
  database (`runs/eco1_trial.rst`) adds 89 cells, moves none and keeps S2 at
  +43.0 ps. From here an RTL change needs a reason from a report, a review or
  a failing test.

Open:
- ECO 1 and ECO 2 as scripts on the routed A0 database, with their own
  sign-off, and revision B0.
- The LEF abstract draws the L as obstructions only, since the kit has no
  overlap layer, so a placer at the top still sees the notch as the block's
  (Appenzell-BTB integration, Hand-off views).
- The S2 paths that ECO 1 lengthens keep +142.4 ps (pointer registers) and
  +145.9 ps (history push) routed at SS, and +133.0 and +106.0 ps at
  placement, a little less than the 150 ps that the plan keeps for ECO 1. The
  placed trial fits, but the routed ECO still has to show it.
- 53 global routing edges stay one track over the router's reserve, with free
  tracks beside them, and detailed routing closes.
- Three of sign-off's 30 mutants survive. One inverts a bit of the alternate
  chain, which only the metadata shows. `make sim-meta` catches that kind of
  fault, but sign-off's bench may not reach into the design, so it does not
  count there. The other two sit in the region search's multi-match flag and
  hand compare, and need two region entries with the same base, which
  allocation never makes.

The whole sign-off of the layout built from 072bd83 gave SIGNOFF PASS
(`runs/signoff_072bd83.txt`), and the project's own checks pass on it. It was
run with `--record`, which renewed `runs/signoff.csv`. The whole sign-off
at 7f7b739, on the same layout with the testbench's new directed runs,
passed again with the record check (29 passed, `runs/signoff_7f7b739.txt`). The block is flat, so the
flat-timing script across a hierarchy has nothing to join and is not written.

## Running

The project needs the installed `signoff` command, the OpenROAD flow scripts
and the tools listed in `tools/README.rst`, which says which tool runs each
step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks (`make ci`), about 9 minutes on 8 threads |
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | the testbench and the mutants |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make check-floorplan check-vt check-scripts` | the project's own layout checks, and their failing cases |
| `make sim-xcheck` | four-state reset simulation |
| `make final` | clock trees, routing, fill and GDS into `build/flow` |
| `make signoff` | the layout to GDS, the whole sign-off into `build/signoff/full`, and the project's own checks on the final layout |
| `make signoff SIGNOFF_RECORD=--record` | the same, renewing `runs/signoff.csv` after a change that moves its figures |
| `make sim-scan sim-scan-bad` | scan shift through every chain of the routed netlist, and its failing case |
| `make routed-picture` | the routed layout picture in `runs/` |
| `make handoff` | the hand-off views of A0 and B0 from their routed databases, read back, in `build/handoff` |
| `make eco1-trial eco1-equivalence` | ECO 1 patched into a copy of the placed A0 database, timed, repaired with A0 held, and proved equal to the patched RTL, in `build/eco1` |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `macros/` | simulation models of the two SRAM macros |
| `tb/` | reference model and testbench |
| `flow/` | constraints and the layout scripts and settings |
| `tools/` | make include and scripts that call the tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run records and the layout picture |
| `tests/cases/` | inputs that the project's checks must reject |
