# Lavenham-MCC

Lavenham-MCC is the six-carrier uplink combiner of a gateway modulator. Packets of complex samples
arrive for six carriers on a 32-bit AXI4-Stream ingress at 125 MHz. Each carrier's packets wait in a
512-sample ring held in two SRAM macros, play at their timestamps, pass a cubic Farrow interpolator
whose step a rate loop trims, and are moved to the carrier's offset by an NCO and scaled. One shared
datapath serves a different carrier in every core cycle, so the saturated sum of the six carriers
leaves for the DUC once every six cycles (22.92 MS/s at 137.5 MHz). Software sets it up over
AXI4-Lite at half the core clock.

The block is implemented flat on IHP SG13G2 with twelve RM_IHPSG13_2P_256x32_c2_bm_bist macros, and
is signed off at the slow corner (1.08 V, 125 C) at 137.5 MHz.

![Placed layout](runs/lavenham_mcc_layout.png)

## Status

The block is **not signed off**. The RTL, the testbench and the reference model are complete at six
carriers, every one of the twelve testbench runs passes, and the full design is placed at 137.5 MHz on
its floorplan. The first pass through the clock trees and routing is written as flow stages but has
not yet given a clean detailed route, so no `signoff run` of the whole block has been made.

| Item | State |
| --- | --- |
| Specification, interface, review table | `doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst` |
| RTL at full size | done, lint clean, 48,275 cells after synthesis |
| Testbench and model | 12 of 12 runs pass; mutants pass both bars |
| Placement on the floorplan | done, -0.098 ns at slow with ideal clocks |
| Clock trees, routing, GDS | stages written; detailed routing not yet clean (runs/index.rst) |
| Full sign-off, coverage, RTL freeze | not run |
| Project scripts (scan shift, four-state, utilization, clock report, grid report) | in `scripts/`; four-state passes on the RTL in CI, scan shift passes through all eight chains of the clock-tree netlist; none has run on a routed database |

## Targets and results

Figures from the CI run of commit e169851 (a clean checkout through `make ci`), unless the row says
otherwise. Placement slack is before the clock tree, so it is a trial figure and not the sign-off one.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Composite sample every six cycles | at most 6.0 cycles | 6.0 | bench, test=workload, e169851 |
| Setup at slow, 1.08 V, 125 C with OCV | slack at least 0 | -0.098 ns at placement, ideal clocks | trial placement, e169851 |
| Hold at slow and fast | slack at least 0 | not measured at sign-off | |
| Die aspect (height / width) | 3.49 to 3.51 | 3.5000 (1,168.8 x 4,090.8 um) | check_floorplan, e169851 |
| Macro area | at least 1,155,000 um2 | 1,155,200 um2 | check_floorplan, e169851 |
| Utilization | 53% routed, fixed at RTL freeze | 50.0% placed | check_floorplan, e169851 |
| Synthesized cells | at most 1.5 x 66,000 | 48,275 | synthesis, e169851 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | signoff mutants, 9ebdb48 |
| Port budgets and constraints | as the specification | sdc, constrained and exceptions pass | signoff --early, e169851 |
| Static IR drop per rail at 1.25 x peak power | at most 21.6 mV | not run | |
| Current density at 1.25 x peak power | under 70% of the LEF limit | not run | |
| DRC and LVS | clean | not run | |

## Tools

The project needs the tools installed on the build machine and nothing else:

| Tool | Used for |
| --- | --- |
| `signoff` | the project's sign-off command; only its SIGNOFF PASS signs the block off |
| Yosys (with read_slang), OpenROAD, KLayout | synthesis, place and route, GDS |
| Verilator 5, Icarus Verilog | testbench, unit benches and the project's own simulations |
| Python 3 with pytest | the reference model and its tests (`.ci/run` installs pytest) |
| IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts platform in `$FLOW_HOME` | cells, macros, technology files |

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan check, its bad-input check and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/lavenham_mcc/` |
| `make cts`, `make route`, `make finish`, `make views` | the later stages and the hand-off views |
| `make signoff` | rebuilds to GDS and runs the whole sign-off and the project's own checks |
| `make carriers` | synthesis at 5, 6 and 8 carriers |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | the Verilog, one module per file (`rtl/files.f` lists them) |
| `tb/` | the top-level testbench and the unit benches |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, bad inputs for the project's own checks |
| `constraints/` | the SDC of each mode |
| `flow/` | the Tcl flow: stage scripts in `flow/lib/`, the block's own files in `flow/lavenham_mcc/` |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table, flow, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
