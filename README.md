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
runs listed in `runs/runs.rst`. The RTL has not changed since b45a8f8, and the
routed figures below come from the layout built from 7937da5.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1,067 ps, slack >= 0 | +67.8 ps routed and extracted | `make signoff`, 7937da5 |
| Hold at FF | slack >= 0 | +6.3 ps | `make signoff`, 7937da5 |
| Skew at port registers, clock slew at TT | 53 ps, 60 ps | 43.5 ps at SS, 33.1 ps | `make signoff`, 7937da5 |
| Sustained lookup rate | 100% | 100% | bench `workload` in `make signoff`, 7937da5 |
| Latency, port to port | at most 4 cycles | 2 cycles | bench `workload` in `make signoff`, 7937da5 |
| SLVT share of cells | at most 35% | 1.2% routed | `make check-vt-final`, 7937da5 |
| Starting utilization of the L | 46% | 46.1% floorplan, 50.1% routed | `make check-floorplan-final`, 7937da5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | `make function` in CI, d139b25 |
| Coverage, lines and branches | 90% each | 100%, 100% | `make signoff`, 7937da5 |
| Routing, LVS | clean | clean, M2 to M7 | `make signoff`, 7937da5 |
| DRC | no class beyond a stock block's | none beyond stock | `make signoff`, 7937da5 |
| Static IR drop per rail | at most 3% | 1.34% VDD, 1.66% VSS at 72.4 mW | `make signoff`, 7937da5 |
| Size | about 50,000 cells planned | 26,516 synthesized, 31,782 placed, at the largest region table | `make signoff`, 7937da5 |
| ECO 1 room: S2 slack, cells added | 150 ps kept, at most 150 cells | +81.6 ps placed; the trial added 366 cells and missed S2 by 558 ps | `make eco1-trial`, 1542854 |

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
- Clock trees, hold and setup repair at both corners, routing on M2 to M7,
  fill and GDS, with an M7 to M9 supply mesh. The whole sign-off passes in both
  modes, and the scan shift simulation passes through all eight chains.

Open:
- RTL freeze is not declared. The ECO 1 trial (`runs/eco1_trial.rst`) shows
  that A0 does not leave room for ECO 1: the patch adds 366 cells against a
  limit of 150, and S2 falls from +81.6 to -557.8 ps before repair. A0 needs
  the provisions of design review row 23, and the sign-off must then be run
  again on the changed RTL.
- 49 global routing edges stay one track over the router's reserve, with free
  tracks beside them, and detailed routing closes.

The whole sign-off of the layout built from 7937da5 gave SIGNOFF PASS
(`runs/signoff_7937da5.txt`), and the project's own checks pass on it. The
block is still not signed off as A0, because its RTL is not frozen.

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
| `make sim-scan sim-scan-bad` | scan shift through every chain of the routed netlist, and its failing case |
| `make routed-picture` | the routed layout picture in `runs/` |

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
