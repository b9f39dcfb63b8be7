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
runs listed in `runs/runs.rst`. The RTL has not changed since b45a8f8, the
commit of the routed figures below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1,067 ps, slack >= 0 | +67.8 ps routed and extracted (+56.3 ps on the old grid) | partial sign-off on the new grid, `runs/signoff_grid.rst` |
| Hold at FF | slack >= 0 | +6.3 ps (+0.07 ps on the old grid) | partial sign-off on the new grid, `runs/signoff_grid.rst` |
| Skew at port registers, clock slew at TT | 53 ps, 60 ps | 49.6 ps at SS, 32.3 ps | `make signoff`, b45a8f8 |
| Sustained lookup rate | 100% | 100% | bench `workload` in `make signoff`, b45a8f8 |
| Latency, port to port | at most 4 cycles | 2 cycles | bench `workload` in `make signoff`, b45a8f8 |
| SLVT share of cells | at most 35% | 0.9% routed | `make check-vt-final`, b45a8f8 |
| Starting utilization of the L | 46% | 46.1% floorplan, 50.0% routed | `make check-floorplan-final`, b45a8f8 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | `make function` in CI, d139b25 |
| Coverage, lines and branches | 90% each | 100%, 100% | `make signoff`, b45a8f8 |
| Routing, LVS | clean | clean, M2 to M7 | `make signoff`, b45a8f8 |
| DRC | no class beyond a stock block's | none beyond stock (70 markers on the old grid) | partial sign-off on the new grid, `runs/signoff_grid.rst` |
| Static IR drop per rail | at most 3% | 1.34% VDD, 1.66% VSS (9.26% and 10.54% on the old grid) | partial sign-off on the new grid, `runs/signoff_grid.rst` |
| Size | about 50,000 cells planned | 26,516 synthesized, 31,651 placed, at the largest region table | `make signoff`, b45a8f8 |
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
  fill and GDS. The whole sign-off on the old grid passed every check but drc
  and ir, the new grid clears both, and the scan shift simulation passes
  through all eight chains.

Open:
- The whole sign-off has not been run again on the layout with the new grid,
  which passed drop, DRC, routing, slack, placement and grid in a partial run
  (`runs/signoff_grid.rst`). The other rows of the table come from the whole
  run on the old grid.
- RTL freeze is not declared. The ECO 1 trial (`runs/eco1_trial.rst`) shows
  that A0 does not leave room for ECO 1: the patch adds 366 cells against a
  limit of 150, and S2 falls from +81.6 to -557.8 ps before repair. A0 needs
  the provisions of design review row 23 first.
- 49 global routing edges stay one track over the router's reserve, with free
  tracks beside them, and detailed routing closes.

The block is not signed off.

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
