# Appenzell-BTB

Appenzell-BTB is the branch target predictor of the big application core. It
takes a 48-bit fetch address every cycle and returns a hit flag, a target and a
queue tag two cycles later. Targets are kept compressed: five tables of two
256-entry ways (ten `fakeram7_256x34` macros) hold a 16-bit offset and a
7-bit pointer into 128 region bases kept in flip-flops, and a 32-entry
metadata queue (two `fakeregfile_32x46`) carries each prediction to its update.
It is one flat ASAP7 block, `btb`, at 937.5 MHz (1,067 ps).

![Placed layout of btb](runs/btb_placed.png)

The placed L outline (162.4 x 162.0 um, notch at the top right), from the run
recorded in `runs/place_abe3c04.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1,067 ps, slack >= 0 | +37.0 ps placed, ideal clocks | `make place`, abe3c04 |
| Sustained lookup rate | 100% | 100% | bench `workload`, abe3c04 |
| Latency, port to port | at most 4 cycles | 2 cycles | bench `workload`, abe3c04 |
| SLVT share of cells | at most 35% | 5.1% | `make check-vt`, abe3c04 |
| Starting utilization of the L | 46% | 46.1% floorplan, 47.6% placed | `make check-floorplan`, abe3c04 |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), 100% (20 of 20) | `make function`, abe3c04 |
| Hold at FF, clock tree, routing, DRC, LVS | clean | not run yet | |
| Static IR drop per rail | at most 3% | not run yet | |
| Size | about 50,000 cells planned | 26,659 synthesized at the largest region table | `make synth`, abe3c04 |

## Status

Closed:
- Specification, interface specification and design review record (`doc/`).
- Full-size RTL with the reference model and a 12-run self-checking testbench,
  which passes on the RTL (`signoff run --only lock,design,bench`).
- Constraints for the `func` and `shift` modes, synthesis with scan, the drawn
  L floorplan, grid, scan stitching and placement, with placed timing met at
  the slow corner with ideal clocks.
- Equivalence of the placed netlist with the RTL, the early constraint and tap
  check, the floorplan, threshold-voltage and four-state reset checks.

Open:
- Mutant score below the bar (listed in `signoff/pending`).
- Clock trees, hold repair, routing, GDS and the whole sign-off.
- ECO 1 trial on the placed database: S2 has 96 ps of slack with ideal clocks,
  below the 150 ps that the plan keeps for it.

The block is not signed off.

## Running

The project needs the installed `signoff` command, the OpenROAD flow scripts
and the tools listed in `tools/README.rst`, which says which tool runs each
step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks (`make ci`), about 6 minutes on 8 threads |
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | the testbench and the mutants |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed design |
| `make check-floorplan check-vt check-scripts` | the project's own layout checks, and their failing cases |
| `make sim-xcheck` | four-state reset simulation |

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
