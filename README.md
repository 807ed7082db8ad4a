# Lavenham-MCC

Lavenham-MCC is the six-carrier uplink combiner of a gateway modulator. Packets of complex samples
arrive for six carriers on a 32-bit AXI4-Stream ingress at 125 MHz. Each carrier's packets wait in a
512-sample ring held in two SRAM macros, play at their timestamps, pass a cubic Farrow interpolator
whose step a rate loop trims, and are moved to the carrier's offset by an NCO and scaled. One shared
datapath serves a different carrier in every core cycle, so the saturated sum of the six carriers
leaves for the DUC once every six cycles (22.92 MS/s at 137.5 MHz). Software sets it up over
AXI4-Lite at half the core clock.

The block is implemented flat on IHP SG13G2 with twelve RM_IHPSG13_2P_256x32_c2_bm_bist macros, at the slow
corner (1.08 V, 125 C) and 137.5 MHz. It is **not signed off** by the specification's definition, SIGNOFF PASS with
every project script passing: the sign-off command passes on both revisions, but the project's clock report fails
on the register spread budgets (pending row `scripts:clock_report`).

**The hand-off views are revision 1 (release 1.3)**: `views/rev1/`, and `build/lavenham_mcc_rev1/views/` after
`make rev1`. Release 1.2's views stay in `views/`, and release 1.2 stays buildable with its own sign-off.

![Routed layout](runs/release_1.2_layout.png)

## Status

Release 1.3 is revision 1, a metal-only change on release 1.2's spare cells (runs/release_1.3.rst, specification
section Revision 1). BUILD gains a field [7:4] REVISION that reads 1 (0 on release 1.2), and WINDOW resets to 0xC0
(192 rotations, 8.38 us) instead of 0x40. The change lives in `eco/rev1/`: patches to the RTL, the testbench and the
reference model, which make applies to copies under `build/lavenham_mcc_rev1/`, and the ECO scripts, which take
three spare gates of release 1.2's final database (spare_1_a21o, spare_8_inv_0, spare_9_inv_0) and route the 11
changed nets on Metal1 to Metal3 with every other wire held. `rtl/`, `tb/`, `constraints/` and `flow/` are release
1.2's, and make rebuilds release 1.2's final database from them: run 41's final DEF, from a clean clone, equals run
40's byte for byte (cmp). Revision 1's figures are in the table Revision 1 below.

Run 46 cloned 5ee7683 into an empty folder beside a copy of the locked limits, took run 41's build folder and ran
`make signoff NUM_THREADS=12`, which rebuilt the base views and all of revision 1 and signed off both levels:

    SIGNOFF PASS lavenham_mcc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lavenham_mcc_rev1: 32 passed; not applicable: levels, faults

Both record checks judged runs/signoff.csv (revision 1's rows from run 45). Run 46's final DEFs equal run 40's (base)
and run 45's (revision 1) byte for byte. The project's checks pass on both levels except the clock report, which
fails on the register spreads with the same figures on both, since revision 1 keeps release 1.2's tree. The landed
commit differs from 5ee7683 only in documents and one comment of eco/rev1/route.tcl.

Release 1.2 is commit d312377 (runs/release_1.2.rst). Run 40 cloned 17c7c93 into an empty folder beside a copy of
the locked limits, built every stage and the views with an empty build folder at 12 threads, took d312377, which adds
only run 39's views and recorded figures, and ran `make signoff NUM_THREADS=12`. The sign-off ended:

    SIGNOFF PASS lavenham_mcc: 31 passed; not applicable: frozen, levels, faults

Its lock check compared the locked limits and testbench, and its record check judged the figures that run 39, an
earlier clean-clone run of 17c7c93, had recorded in runs/signoff.csv (18 of 18 within 2%); the final DEFs of runs 39
and 40 are identical. Of the project's own checks, scan shift, four-state, utilization, grid report, model check and the
proof on mutant 93 pass. The clock report fails on the specification's spread budgets: core_clk's registers spread
over 0.780 ns at slow and 0.509 ns at typical against 0.36 ns, and pkt_clk's over 0.578 ns at slow against 0.40 ns.
No clock-tree pin is over 150 ps at any corner in either mode any more (worst 0.148 ns at slow).

Release 1.2 adds 60 spare cell groups for metal-only changes, places the antenna diodes at global route after the
last slew repair, gives a single far clock load a buffer every 450 um, skips pin swaps in the ECO's setup repair
after a crash in one, and measures the clock report at slow, typical and fast. A designed clock trunk for core_clk
and pkt_clk was built and judged (runs 34 to 36): it matched its taps within 0.10 ns and cut core_clk's insertion by
0.6 ns, but spread pkt_clk's registers over 0.967 ns, so by the stop rule of its plan the release keeps the tree
builder's tree, and the trunk stays in the flow behind the `clock_trunks` setting. `views/` holds run 39's views,
which run 40 rebuilt.

## RTL freeze

The RTL is frozen at commit 17a8e5d, and `rtl/` has not changed since. From here on an RTL change needs a reason
from a report, a review or a failing test. Coverage runs in CI and in every sign-off run.

The outline is 1,161.6 x 4,065.6 um (2,420 sites by 1,069 rows, aspect 3.5000, core 4.612 mm2). It moved once after
RTL freeze, because the outline of the freeze had been sized from the first pass's 2,537,743 um2, whose tree and
hold repair were far larger than the closure design's 2,443,273 um2 (51.03% of that core). It is fixed from here
on, and run 40 fills 53.87% of it.

## Targets and results

Figures from run 40's sign-off run (release 1.2, runs/release_1.2.rst, runs/signoff.csv), unless the row says
otherwise.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Composite sample every six cycles | at most 6.0 cycles | 6.0 | pass (bench, test=workload) |
| Setup at slow, 1.08 V, 125 C | slack at least 0 | +0.104 ns | pass |
| Hold at fast and slow, func and shift | slack at least 0 | +0.004 ns (fast) | pass |
| Slew, capacitance and fanout | Liberty's limits, the SDC's 0.70 ns, fanout 8 | none over | pass |
| Clock slew at typical on register clock pins | at most 150 ps | 74.4 ps at worst | pass |
| Port register arrival | within 0.5 ns of the mean | 0.270 ns | pass |
| Clock-tree pins, every corner and mode (specification) | at most 150 ps | 0.148 ns at worst (slow) | pass (project clock report) |
| Clock register spread (specification) | core_clk 0.36 ns, pkt_clk 0.40 ns | 0.780 and 0.578 ns at slow, core_clk 0.509 ns at typical | open (project clock report) |
| Clock insertion at slow (specification) | at most 3.0 ns | 2.664 ns (core_clk) | pass (project clock report) |
| Die area | 4,690,000 to 4,760,000 um2 | 4,722,601 um2 (1,161.6 x 4,065.6 um) | pass |
| Die aspect (height / width) | 3.49 to 3.51 | 3.5000 | pass |
| Macro area | at least 1,155,000 um2 | 1,155,200 um2 | pass |
| Synthesized cells | under the size bar | 48,229 | pass |
| Utilization, routed cells and macros | 53% (52 to 54% in the project check) | 53.87%, spares 0.24 points of it | pass (project script) |
| Static IR drop per rail at 1.25 x peak power | at most 21.6 mV | 8.94 mV | pass |
| Power at the workload | none | 94.33 mW at slow, clock network 22.92 mW | recorded |
| DRC and LVS | clean | clean (macro interiors and metal density not checked) | pass |
| Antennas, routing, placement, grid, macros | clean | clean | pass |
| Equivalence, RTL match, structure, crossings, gate-level bench of the final netlist | proved, 24 of 24 runs | as required, the 60 spare flops outside the compare (scan_en = 0) | pass |
| Coverage | 90% of lines and branches | 98.4% lines, 97.2% branches | pass |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (survivors 92, 93 and 101 in the release handshake) | pass |
| Scan shift through all eight chains, final netlist | 128 bits | 128 bits, no error (run 39) | pass (project script) |
| Four-state simulation | no unknown control output after reset | none | pass (project script) |

### Revision 1 (release 1.3)

Every locked limit holds as on release 1.2, with the same figures (run 45, runs/release_1.3.rst); revision 1's own
goals and checks:

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Sign-off, `signoff/lavenham_mcc_rev1.toml` | SIGNOFF PASS | SIGNOFF PASS, 32 passed, record judged (run 46, clean clone) | pass |
| Cells added, removed, moved or resized | none | 0 | pass |
| Nets rerouted | at most 60 | 11 | pass |
| Layers above Metal3, cells, fill, placement, pins, pin order, outline, ports, clock tree | unchanged | 0 changes | pass (frozen) |
| Setup at slow | at least +0.084 ns (release 1.2's less 20 ps) | +0.104 ns | pass |
| Equivalence with the synthesis of revision 1's RTL | proved | 10,591 registers, 76 outputs | pass |
| Revision 1's bench on its RTL and netlists; each revision's bench on the other's RTL | pass; fail | pass; fail (runs 43 and 44) | pass |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | pass |
| Antennas with no diode added | clean | clean | pass |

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the proof on mutant 93 and its bad inputs, the four-state check and its bad input, the flow through placement, the floorplan check, its bad-input checks and `signoff run --early` on the placed database; then `make rev1_rtl`, revision 1's lock, design and bench checks, and `signoff run --early` on its synthesized netlist |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/lavenham_mcc/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later stages, up to the filled database, the GDS and the routed picture |
| `make pictures` | layout, density and clock-tree pictures of a database (`PICTURE_DB`) |
| `make unit_map` | the placement coloured by unit, with a table of each unit's regions (`PICTURE_DB`) |
| `make views`, `make handoff` | the hand-off views, and their copy into `views/` |
| `make rev1_rtl` | revision 1's patched RTL, bench and model under `build/lavenham_mcc_rev1/`, and their synthesis by release 1.2's script |
| `make rev1`, `make rev1_handoff` | revision 1's ECO on release 1.2's final database, its finishing stage and views, and their copy into `views/rev1/` |
| `make rev1_slack` | slack of the changed paths on release 1.2 and revision 1 |
| `make signoff` | rebuilds both levels to GDS and runs the whole sign-off of each and the project's own checks (`SIGNOFF_CHECKS`, revision 1's sign-off and checks among them); the record check judges runs/signoff.csv, and `RECORD=1` writes it instead |
| `make clock_cost` | each clock's network cells, area and power at the workload's activity, on the final database |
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
| `eco/rev1/` | revision 1: the patches, the ECO scripts, its design file and its make rules |
| `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `views/` | release 1.2's abstract, timing models and SDC (`make handoff`); revision 1's in `views/rev1/` (`make rev1_handoff`) |
| `doc/` | specification, interface, review table, flow, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
