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

![Routed layout](runs/lavenham_mcc_routed.png)

## Status

The block is **not signed off**. The first pass to GDS is complete: `make` builds the routed, filled and
streamed design and its views from committed files, and one whole `signoff run` in both modes (func and shift)
has completed. It ended SIGNOFF FAIL, with 27 checks passed, slack, electrical and clocks failed, and frozen,
levels, faults and record not applicable (record's first run only writes `runs/signoff.csv`). Every miss now
stands in `signoff/pending` with its figure, and a run of those three checks alone (`--only`) on the same layout
then read each of them as OPEN. The record of the run is runs/first_pass.rst (run 10).

The main misses come from one cause. core_clk's gated and free branches arrive up to 1 ns apart, so the same
registers miss hold one way and setup the other, and the ECO's hold repair used up the setup slack. A tree
balanced across the clock gates is the first change of the next pass.

## RTL freeze

The RTL is frozen at commit 17a8e5d, and `rtl/` has not changed since. From here on an RTL change needs a reason
from a report, a review or a failing test. Coverage runs in CI and in every sign-off run.

The outline of the next pass is 1,183.2 x 4,141.2 um (2,465 sites by 1,089 rows, aspect 3.5000, core
4.788 mm2). It comes from run 10, whose routed standard cells and macros take 2,537,743 um2, 54.32% of the trial
core of 4.672 mm2 (project utilization script), and fill 53.0% of the new core. Run 10 itself was built on the
trial outline of 1,168.8 x 4,090.8 um.

## Targets and results

Figures from the sign-off run of run 10 (runs/first_pass.rst), unless the row says otherwise.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Composite sample every six cycles | at most 6.0 cycles | 6.0 | pass (bench, test=workload) |
| Setup at slow, 1.08 V, 125 C | slack at least 0 | -1.114 ns, 437 endpoints | open |
| Hold at fast, func and shift | slack at least 0 | -0.097 ns, 15 and 13 endpoints | open |
| Slew and capacitance | Liberty's limits | 26 slews and 13 loads over at slow | open |
| Clock slew at typical | at most 150 ps | 1,008 ps, 31 of 10,476 pins | open |
| Port register arrival | within 0.5 ns of the mean | 0.938 ns (core_clk), 0.755 ns (pkt_clk) | open |
| Die aspect (height / width) | 3.49 to 3.51 | 3.5000 (1,168.8 x 4,090.8 um) | pass |
| Macro area | at least 1,155,000 um2 | 1,155,200 um2 | pass |
| Utilization, routed cells and macros | 53% (52 to 54% in the project check) | 54.32% | open, next outline above |
| Static IR drop per rail at 1.25 x peak power | at most 21.6 mV | 10.24 mV (VSS), 10.09 mV (VDD) | pass |
| Current density at 1.25 x peak power | under 70% of the LEF limit | 59% on a Metal1 stub, under 15% on every strap layer | pass (project grid report) |
| Power at the workload | none | 118.09 mW at slow | recorded |
| DRC and LVS | clean | clean (macro interiors and density not checked) | pass |
| Antennas, routing, placement, grid, macros | clean | clean | pass |
| Equivalence and RTL match of the final netlist | proved | proved | pass (equiv, rtl) |
| Gate-level bench, synthesized and final netlists | 12 runs from four starts | 24 of 24 | pass |
| Coverage | 90% of lines and branches | 98.4% lines, 97.2% branches | pass |
| Mutants caught | 26 of 30, 14 of 20 | pass, survivors 92, 93 and 101 | pass |
| Scan shift through all eight chains, final netlist | 128 bits | 128 bits, no error | pass (project script) |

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check and its bad input, the flow through placement, the floorplan check, its bad-input checks and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/lavenham_mcc/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later stages, up to the filled database, the GDS and the routed picture |
| `make views`, `make handoff` | the hand-off views, and their copy into `views/` |
| `make signoff` | rebuilds to GDS and runs the whole sign-off and the project's own checks (`SIGNOFF_CHECKS`) |
| `make script_failures` | shows each project check failing on its bad input |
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
| `views/` | the hand-off abstract, timing models and SDC, generated by `make handoff` |
| `doc/` | specification, interface, review table, flow, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
