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

![Routed layout](runs/run32_layout.png)

## Status

The block passes the sign-off command: run 32 ended **SIGNOFF PASS lavenham_mcc: 29 passed; not applicable: lock,
frozen, levels, faults, record** (runs/closure_round4.rst). Run 32 continued run 31's build from its detailed route,
so run 33 repeated it as `make signoff` from a clean clone with an empty build folder: the same figures, the same
final DEF, and **SIGNOFF PASS** again. Release 1.1 is commit 318dc09 (runs/release_1.1.rst), and the block is signed
off by the sign-off command. Of the project's own checks, scan shift,
four-state, utilization, grid report, model check and the proof on mutant 93 pass, and the clock report fails on
the specification's own budgets at slow, which the sign-off command does not judge: core_clk's registers spread
over 0.820 ns and pkt_clk's over 0.488 ns against 0.36 and 0.40 ns, and one clock-tree pin reads 0.154 ns against
150 ps. These stand in `signoff/pending`. `views/` holds run 32's views.

The fourth closure round (runs/closure_round4.rst) made the ECO complete: each round is a make stage of two
OpenROAD sessions, repair on the extraction and route without timing, which replaced the one session whose second
round crashed in run 30. Global route repairs on the layer values fitted to the extraction, the ECO removes chained
rebuffers and splits the loads of clock buffers that cannot grow, and a closing ECO round mends the last slews.
core_clk and pkt_clk have their root buffers at their pins, and each mouth repeater has a diode at its input. What
stays open is listed in `signoff/pending`: the clock report's register spreads and its clock-tree pins over 150 ps
at slow, with run 32's figures.

## RTL freeze

The RTL is frozen at commit 17a8e5d, and `rtl/` has not changed since. From here on an RTL change needs a reason
from a report, a review or a failing test. Coverage runs in CI and in every sign-off run.

The outline is 1,161.6 x 4,065.6 um (2,420 sites by 1,069 rows, aspect 3.5000, core 4.612 mm2). It moved once after
RTL freeze, because the outline of the freeze had been sized from the first pass's 2,537,743 um2, whose tree and
hold repair were far larger than the closure design's 2,443,273 um2 (51.03% of that core). It is fixed from here
on, and run 32 fills 53.61% of it.

## Targets and results

Figures from run 32's sign-off run, which run 33 (release 1.1, commit 318dc09) repeated exactly (runs/closure_round4.rst,
runs/release_1.1.rst, runs/signoff.csv), unless the row says otherwise.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Composite sample every six cycles | at most 6.0 cycles | 6.0 | pass (bench, test=workload) |
| Setup at slow, 1.08 V, 125 C | slack at least 0 | +0.151 ns | pass |
| Hold at fast and slow, func and shift | slack at least 0 | +0.030 ns (fast) | pass |
| Slew | Liberty's limits and the SDC's 0.70 ns | none over (worst 0.693 ns at slow) | pass |
| Capacitance and fanout | Liberty's limits, fanout 8 | none over | pass |
| Clock slew at typical | at most 150 ps | 95.9 ps at worst on 10,476 register clock pins | pass |
| Port register arrival | within 0.5 ns of the mean | 0.332 ns (core_clk, slow) | pass |
| Clock-tree pins at slow (specification) | at most 150 ps | 0.154 ns on 1 pin (clkbuf_leaf_7_core_clk/A) | open (project clock report) |
| Clock register spread at slow (specification) | core_clk 0.36 ns, pkt_clk 0.40 ns | 0.820 ns, 0.488 ns | open (project clock report) |
| Die area | 4,690,000 to 4,760,000 um2 | 4,722,601 um2 (1,161.6 x 4,065.6 um) | pass |
| Die aspect (height / width) | 3.49 to 3.51 | 3.5000 | pass |
| Macro area | at least 1,155,000 um2 | 1,155,200 um2 | pass |
| Synthesized cells | under the size bar | 48,229 | pass |
| Utilization, routed cells and macros | 53% (52 to 54% in the project check) | 53.61% | pass (project script) |
| Static IR drop per rail at 1.25 x peak power | at most 21.6 mV | 8.79 mV | pass |
| Power at the workload | none | 93.66 mW at slow | recorded |
| DRC and LVS | clean | clean (macro interiors not checked) | pass |
| Antennas, routing, placement, grid, macros | clean | clean | pass |
| Equivalence, RTL match, structure, crossings, gate-level bench of the final netlist | proved, 24 of 24 runs | as required | pass |
| Coverage | 90% of lines and branches | 98.4% lines, 97.2% branches | pass |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (survivors 92, 93 and 101 in the release handshake) | pass |
| Scan shift through all eight chains, final netlist | 128 bits | 128 bits, no error | pass (project script) |
| Four-state simulation | no unknown control output after reset | none | pass (project script) |

## Tools

The project needs the tools installed on the build machine and nothing else:

| Tool | Used for |
| --- | --- |
| `signoff` | the project's sign-off command; only its SIGNOFF PASS signs the block off |
| Yosys (with read_slang), OpenROAD, KLayout | synthesis, place and route, GDS |
| Verilator 5, Icarus Verilog | testbench, unit benches and the project's own simulations |
| Python 3 with pytest | the reference model and its tests (`.ci/run` installs pytest) |
| SymbiYosys with Yosys's ABC and yices | the proof on mutant 93 |
| IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts platform in `$FLOW_HOME` | cells, macros, technology files |

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the proof on mutant 93 and its bad inputs, the four-state check and its bad input, the flow through placement, the floorplan check, its bad-input checks and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/lavenham_mcc/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later stages, up to the filled database, the GDS and the routed picture |
| `make pictures` | layout, density and clock-tree pictures of a database (`PICTURE_DB`) |
| `make unit_map` | the placement coloured by unit, with a table of each unit's regions (`PICTURE_DB`) |
| `make views`, `make handoff` | the hand-off views, and their copy into `views/` |
| `make signoff` | rebuilds to GDS and runs the whole sign-off and the project's own checks (`SIGNOFF_CHECKS`) |
| `make script_failures` | shows each project check failing on its bad input |
| `make proof_mutant93` | the SymbiYosys proof that mutant 93 of the sign-off draw changes no output in function (`tests/formal/`) |
| `make port_report` | slacks by port group and the port registers' clock offsets, per mode and corner, on the final database |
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
