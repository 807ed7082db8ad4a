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

The block is **not signed off**. Release 1.0 is commit 0e61664: `make signoff` from a clean checkout with an empty
`build/` (run 14, runs/release_1.0.rst) built it to GDS on the outline fixed at RTL freeze and ended SIGNOFF FAIL,
with 17 checks passed. Timing and the clock tree are much improved over the first pass: hold passes at every
corner in both modes, the port registers lie within 0.35 ns of their clock's mean (limit 0.5 ns), and setup misses
by 0.777 ns on 5 endpoints (run 10: 1.114 ns on 437). Eight checks errored on one flow fault, a clock trim buffer
and its net that shared a name, which Yosys refused when it read the final netlist back. That fault and a
fanout fault of the clock tree are fixed in the flow after the release. Run 15 built the fixed flow from the
same clock-tree database, and a sign-off run of the affected checks with timing, clocks and electrical (not drc,
lvs or the bench) passed gatesim, equiv, rtl, structure, crossings, power (93.90 mW), ir (7.77 mV at 1.25 times
peak power) and parasitics, with setup at -0.761 ns on 6 endpoints (runs/closure.rst). Every open item stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 17a8e5d, and `rtl/` has not changed since. From here on an RTL change needs a reason
from a report, a review or a failing test. Coverage runs in CI and in every sign-off run.

The outline is 1,183.2 x 4,141.2 um (2,465 sites by 1,089 rows, aspect 3.5000, core 4.788 mm2), fixed at RTL freeze
from the first pass's 2,537,743 um2 of routed cells and macros. The closure runs need less area (run 14: 2,443,273
um2 with the macros, 51.03% of the core), mainly because the clock tree no longer uses sg13g2_buf_16 throughout and
hold needs far fewer delay cells, so the routed design now lies under the project's 52 to 54%.

## Targets and results

Figures from the sign-off run of release 1.0 (run 14, commit 0e61664, runs/release_1.0.rst), unless the row says
otherwise.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Composite sample every six cycles | at most 6.0 cycles | 6.0 | pass (bench, test=workload) |
| Setup at slow, 1.08 V, 125 C | slack at least 0 | -0.777 ns, 5 of 22,258 endpoints | open |
| Hold at fast and slow, func and shift | slack at least 0 | +0.018 ns (fast) | pass |
| Slew, capacitance and fanout | Liberty's limits, fanout 8 | 31 slews and 34 loads over at slow, 6 clock buffers at fanout 16 (run 15: 31, 32 and none) | open |
| Clock slew at typical | at most 150 ps | 184 ps on 2 of 10,476 register clock pins | open |
| Port register arrival | within 0.5 ns of the mean | 0.349 ns | pass |
| Clock register spread at slow (specification) | core_clk 0.36 ns, pkt_clk 0.40 ns | 0.717 ns, 0.743 ns | open (project clock report) |
| Die area | 4,880,000 to 4,920,000 um2 | 4,899,868 um2 (1,183.2 x 4,141.2 um) | pass |
| Die aspect (height / width) | 3.49 to 3.51 | 3.5000 | pass |
| Macro area | at least 1,155,000 um2 | 1,155,200 um2 | pass |
| Synthesized cells | under the size bar | 48,229 (run 10: 98,701) | pass |
| Utilization, routed cells and macros | 53% (52 to 54% in the project check) | 51.03% | open |
| Static IR drop per rail at 1.25 x peak power | at most 21.6 mV | errored in run 14; run 15: 7.77 mV, worst current density 29.8% of the LEF limit | pass in run 15 |
| Power at the workload | none | errored in run 14; run 15: 93.90 mW at slow | recorded |
| DRC and LVS | clean | clean (macro interiors not checked) | pass |
| Antennas, routing, placement, grid, macros | clean | clean | pass |
| Equivalence, RTL match, structure, crossings, gate-level bench of the final netlist | proved, 24 of 24 runs | errored on the name clash in run 14; pass in run 15 | pass in run 15 |
| Coverage | 90% of lines and branches | 98.4% lines, 97.2% branches | pass |
| Mutants caught | 26 of 30, 14 of 20 | pass | pass |
| Scan shift through all eight chains, final netlist | 128 bits | errored on the name clash in run 14; run 15: 128 bits, no error | pass in run 15 (project script) |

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
| `make pictures` | layout, density and clock-tree pictures of a database (`PICTURE_DB`) |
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
