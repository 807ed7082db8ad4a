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
every project script passing: the sign-off command passes, utilization is 53.48% and every clock-tree pin meets
150 ps, but the project's clock report fails on the register spread budgets of core_clk and pkt_clk (pending row
`scripts:clock_report`).

The hand-off is **release 1.6, revision 2 of the block** (BUILD reads 0x26): `views/`, and `build/lavenham_mcc/views/`
after `make views`.

![Routed layout](runs/release_1.6_layout.png)

## Status

Release 1.6 is revision 2, the RTL of releases 1.4 and 1.5, laid out again by the flow with tie cells shared after
global placement (runs record Release 1.6; flow notes, section Floorplan). Every register without a reset ties its
RESET_B high, and a tie cell for each tied input took 1.5 points of the core; a tie cell now serves up to six inputs
within 10 um, two under the Liberty fanout limit of 8, which takes 0.54 points off. The clock tree rounds after the
detailed route (flow notes, section Clock tree rounds) mend every clock net over 0.135 ns at slow and trim the
branches and registers that arrive more than 0.2 ns early, and the ECO's timing rounds leave the tree alone.

| Figure (clock figures on the sign-off parasitics) | Limit | Release 1.2 (run 39) | Release 1.5 (run 55) | Release 1.6 (run 60) |
| --- | --- | --- | --- | --- |
| Utilization, routed cells and macros | 52 to 54% | 53.87% | 54.04% | 53.48% |
| Standard-cell area | none | - | 1,337,412 um2 | 1,311,514 um2 |
| Tie cells (spares' aside) | none | - | 9,084 | 5,631 |
| Tree pins over 150 ps, slow / typical / fast | none | none (worst 0.148 ns) | none (worst 0.134 / 0.091 / 0.075 ns) | none (worst 0.134 / 0.095 / 0.075 ns) |
| core_clk register spread, slow / typical | 0.36 ns | 0.780 / 0.509 ns | 0.601 / 0.393 ns | 0.561 / 0.372 ns |
| pkt_clk register spread, slow | 0.40 ns | 0.578 ns | 0.507 ns | 0.445 ns |
| axil_clk register spread, slow | 0.36 ns | 0.247 ns | 0.352 ns | 0.297 ns |

`make signoff` fails where utilization leaves its range or a clock-tree pin is over the limit: the project checks
`utilization` and `clock_slew` have no pending row. `clock_slew` judges every pin of the tree in both modes at slow,
typical and fast. `clock_report` judges the spreads, the insertion delay and the tap match; its pending row carries
the spread budgets of core_clk and pkt_clk with run 60's figures. A failing project check with a `scripts:` row in
signoff/pending is open, as in the sign-off command, so make signoff ends with `PROJECT CHECKS OPEN` rather than
failing; a pending row under a passing check fails it.

Revision 2 repairs six functional faults of revision 1 and keeps its registers:

| Fault of revision 1 | Repair | Test (fails on revision 1's RTL) |
| --- | --- | --- |
| A short disable left the waiting packets, which then played | a disabled visit marks every packet that the slot queue holds, and marked packets are discarded also once the carrier is enabled again | `flush` |
| A carrier enabled during a memory test played the macros' test words | a test disables every carrier, and the ingress drops the packet in flight at the test's request | `mbist_enable` |
| The rate loop could stop a carrier for good | the effective step has a floor of 2^12, and a late discard clears the trim and integrator | `step_floor` |
| At eight carriers, carriers 6 and 7 never reached the composite | the summer strobes after the rotation's last slot | `tb/eight_carriers.sh` |
| STATE counted one packet twice at a start | PLAYING and the waiting count are taken in one cycle | `state_read` |
| A counter read during a packet reset could return a torn count | the control domain reads held copies while the packet domain is announced | `counter_freeze` |

The late discard's loop clear closes F43 of the design review of the repairs (design review, section
Revision 2); F44 (a TIME or START write before CORE_READY is lost) stays open and is stated in the interface.

Run 60 cloned a5cfac8 into an empty folder beside a copy of the locked limits and built it with an empty build
folder at six threads; it then took fdd8db1, whose flow is release 1.6's (a later commit rewrote one comment in
flow/lib/place.tcl), in the same folder, and `make views
NUM_THREADS=6` rebuilt every stage from the clock tree rounds on (the earlier stages' inputs are the same at both
commits). It then took 22f6e8b, which adds only its views, and ran `make signoff RECORD=1 NUM_THREADS=6`:

    SIGNOFF PASS lavenham_mcc: 30 passed; not applicable: frozen, levels, faults, record

Its final setup slack is +0.116 ns at slow and hold +0.014 ns at fast. The record check wrote runs/signoff.csv, and
the rebuilt check found the committed abstract and timing models equal to run 60's. Run 64 took 0f08eed, which
commits those figures, in run 60's folder and build, and ran `signoff run signoff/lavenham_mcc.toml`, whose record
check judged them (18 of 18):

    SIGNOFF PASS lavenham_mcc: 31 passed; not applicable: frozen, levels, faults

Of run 60's project checks, utilization (53.48%) and clock_slew pass, as do scan shift, four-state, grid report,
model check, the proof on mutant 93 and the eight-carrier testbench; the clock report fails on the spread budgets
(open, above). Run 60 read release 1.5's signoff/pending, whose row `scripts:utilization` then stood under a passing
check, so its checks ended in `PROJECT CHECKS FAIL: utilization`. Run 63 took 0f08eed, whose signoff/pending has
no utilization row, in run 60's folder and build and ran `make signoff_checks SIGNOFF_CHECKS="utilization
clock_slew clock_report"`, which ended with exit status 0:

    PROJECT CHECKS OPEN (signoff/pending): clock_report

Release 1.5 (runs record Release 1.5) is commit e770cc0 and release 1.4 (runs record Release 1.4) commit cbbbdc7.
Revision 1 (release 1.3) was a metal-only ECO on release 1.2's final database. Its scripts, patches and sign-off
configuration stay in `eco/rev1/` and `signoff/lavenham_mcc_rev1.toml`, outside the build and CI, and run at commit
2cf75df (`make rev1_rtl rev1 rev1_handoff signoff_rev1` there), where its views are also kept. Release 1.2 is commit
d312377 (runs record Release 1.2); run 47 rebuilt it from a clean clone of 2cf75df on this machine, with a final DEF
equal to run 40's.

## RTL freeze

The RTL froze at commit 17a8e5d. Since then it changes only for a reason from a report, a review or a failing test:
revision 2's changes come from the failing tests above and from F43 of the design review. Coverage and mutants run
in CI and in every sign-off run.

The outline is 1,161.6 x 4,065.6 um (2,420 sites by 1,069 rows, aspect 3.5000, core 4.612 mm2). It moved once after
RTL freeze, because the outline of the freeze had been sized from the first pass's 2,537,743 um2, whose tree and
hold repair were far larger than the closure design's 2,443,273 um2 (51.03% of that core). It is fixed from here
on, and run 60 fills 53.48% of it.

## Targets and results

Figures from run 60's sign-off run (release 1.6, runs record Release 1.6, runs/signoff.csv), unless the row says
otherwise.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Composite sample every six cycles | at most 6.0 cycles | 6.0 | pass (bench, test=workload) |
| Setup at slow, 1.08 V, 125 C | slack at least 0 | +0.116 ns | pass |
| Hold at fast and slow, func and shift | slack at least 0 | +0.014 ns (fast) | pass |
| Slew, capacitance and fanout | Liberty's limits, the SDC's 0.70 ns, fanout 8 | none over | pass |
| Clock slew at typical on register clock pins | at most 150 ps | 71.6 ps at worst | pass |
| Port register arrival | within 0.5 ns of the mean | 0.178 ns (pkt_clk) | pass |
| Clock-tree pins, every corner and mode (specification) | at most 150 ps | 0.134 ns at slow, 0.095 ns at typical, 0.075 ns at fast at worst | pass (`clock_slew`) |
| Clock register spread (specification) | core_clk and axil_clk 0.36 ns, pkt_clk 0.40 ns | core_clk 0.561 ns at slow and 0.372 ns at typical, pkt_clk 0.445 ns, axil_clk 0.297 ns at slow | open for core_clk and pkt_clk (`clock_report`) |
| Clock insertion at slow (specification) | at most 3.0 ns | 2.615 ns (core_clk) | pass (`clock_report`) |
| Die area | 4,690,000 to 4,760,000 um2 | 4,722,601 um2 (1,161.6 x 4,065.6 um) | pass |
| Die aspect (height / width) | 3.49 to 3.51 | 3.5000 | pass |
| Macro area | at least 1,155,000 um2 | 1,155,200 um2 | pass |
| Synthesized cells | under the size bar | 48,553 | pass |
| Utilization, routed cells and macros | 53% (52 to 54% in the project check) | 53.48% | pass (project script) |
| Static IR drop per rail at 1.25 x peak power | at most 21.6 mV | 8.32 mV | pass |
| Power at the workload | none | 95.06 mW at slow | recorded |
| DRC and LVS | clean | clean (macro interiors and metal density not checked) | pass |
| Antennas, routing, placement, grid, macros | clean | clean | pass |
| Equivalence, RTL match, structure, crossings, gate-level bench of the final netlist | proved, 24 of 24 runs | as required, the 60 spare flops outside the compare (scan_en = 0) | pass |
| Coverage | 90% of lines and branches | 98.5% lines, 97.5% branches | pass |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (survivors 92, 93 and 101 in the release handshake) | pass |
| Eight carriers, testbench on the RTL | composite of all eight | as the model gives | pass (`make eight_carriers`) |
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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the testbench at eight carriers, the proof on mutant 93 and its bad inputs, the four-state check and its bad input, the clock checks on stored pin tables (run 50's tree among them), the flow through placement, the floorplan check, its bad-input checks and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan stitching and placement into `build/lavenham_mcc/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later stages, up to the filled database, the GDS and the routed picture |
| `make eight_carriers` | the testbench on the RTL at N_CARRIERS = 8 (`tb/eight_carriers.sh`) |
| `make pictures` | layout, density and clock-tree pictures of a database (`PICTURE_DB`) |
| `make unit_map` | the placement coloured by unit, with a table of each unit's regions (`PICTURE_DB`) |
| `make views`, `make handoff` | the hand-off views, and their copy into `views/` |
| `make signoff` | rebuilds every stage to GDS and runs the whole sign-off and the project's own checks (`SIGNOFF_CHECKS`); the record check judges runs/signoff.csv, and `RECORD=1` writes it instead |
| `make clock_cost` | each clock's network cells, area and power at the workload's activity, on the final database |
| `make clock_slew`, `make clock_report` | the clock tree against the SDCs' 150 ps clock-path limit, and the register spreads, insertion and taps, in both modes at slow, typical and fast, on the final database with the last sign-off run's parasitics |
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
| `eco/rev1/` | revision 1's patches, ECO scripts, design file and make rules, outside the build; they run at commit 2cf75df |
| `signoff/` | the sign-off configuration, the locked limits (revision 1's among them) and the open items |
| `views/` | revision 2's abstract, timing models, SDCs and pin order (`make handoff`) |
| `doc/` | specification, interface, review table, flow, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
