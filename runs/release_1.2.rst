Release 1.2
===========

Release 1.2 adds spare cells, moves the antenna repair at global route after the last slew repair,
mends the last clock-tree pin over 150 ps at slow, and measures the clock tree at three corners. A
designed clock trunk for core_clk and pkt_clk was built and judged in runs 34 to 36, and by the stop
rule of its plan it is not used: the release keeps the tree builder's tree.

Release 1.2 is commit d312377. Run 40 cloned 17c7c93 into an empty folder, beside a copy of the
locked limits, and built every stage and the views there with an empty build folder (``make views
NUM_THREADS=12``); it then took d312377, which adds only run 39's views and recorded figures, and ran
``make signoff NUM_THREADS=12``::

  SIGNOFF PASS lavenham_mcc: 31 passed; not applicable: frozen, levels, faults

The lock check compared the project with the locked limits and testbench, and the record check judged
run 39's figures in runs/signoff.csv (18 of 18 within 2%). Run 39 was an earlier clone of 17c7c93 with
an empty build folder, ``make views NUM_THREADS=12`` and then the sign-off checks that give the
recorded figures with ``--record`` (15 passed). The final DEFs of runs 39 and 40 are identical. The
block is not signed off by the specification's definition, because the project's clock report fails
on the register spreads (signoff/pending).

Baseline: release 1.1's tree
----------------------------

Measured on run 33's final database with the sign-off run's parasitics and workload activity
(``make clock_report`` and ``make clock_cost`` pointed at run 33's build; runs/clock_baseline_run33.txt
and runs/clock_cost_run33.txt):

.. list-table::
   :header-rows: 1

   * - Clock
     - Network cells
     - Area (um2)
     - Power at the workload (mW)
     - Spread at slow / typical / fast (ns)
     - Insertion at slow (ns)
   * - core_clk
     - 1,888
     - 40,190.8
     - 18.476
     - 0.820 / 0.499 / 0.335
     - 2.699
   * - pkt_clk
     - 430
     - 10,469.1
     - 3.629
     - 0.488 / 0.312 / 0.211
     - 2.459
   * - axil_clk
     - 278
     - 6,522.8
     - 0.697
     - 0.233 / 0.145 / 0.096
     - 2.598
   * - all
     - 2,596
     - 57,182.6
     - 22.803 of 93.666 (24.3%)
     -
     -

The clock power equals report_power's clock group. The worst clock-tree pin reads 0.154 ns at slow,
0.126 ns at typical and 0.107 ns at fast, all on clkbuf_leaf_7_core_clk/A. Every branch's offset at
slow and fast is in the baseline file. Modes func and shift give the same figures.

Trunk
-----

The trunk is described in the specification (Clock tree, sections Trunk, Taps and local trees and
Trunk evaluation) and built by ``flow/lavenham_mcc/trunk.tcl`` when ``clock_trunks`` names the clocks.

Run 34 (scratch, run 33's placement without spares, 8 threads) built the first design: the trunk and
plain local trees. The tap inputs arrived within 0.062 ns (core_clk, 1.368 to 1.430 ns) and 0.066 ns
(pkt_clk) on the fitted wire values, but the registers spread over 0.984 and 1.067 ns at the tree
stage, because the tree builder took each gate and mouth for a register::

  BRANCHES core_clk u_context.g_carrier[0].u_clock_gate.u_cell     184  mean 2.712  ...  offset +0.476
  BRANCHES core_clk u_rate_loop.g_carrier[0].u_integrator_clock_gate.u_cell    32  mean 2.592  ...  offset +0.356
  BRANCHES core_clk core_clk_mouth_433355                          140  mean 2.726  ...  offset +0.490
  BRANCHES pkt_clk  g_carrier[5].u_slot_queue.u_slot0_clock_gate.u_cell    50  mean 2.604  ...  offset +0.461

The legalizer had also moved taps in the full south spine by up to 270 um, one into channel 0. The
second design, read from these tables, fixed the trunk on its sites, lifted late gates and mouths up
their local trees (at most to the trunk net above their tap), and gave early taps a delay chain below
them at global route and in the ECO. Run 35 (scratch, run 33's placement) checked it at the tree
stage (tap inputs 0.077 and 0.050 ns apart), and run 36 built it from a clean clone of 8e1006c with
the spare cells, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - Run 33 (release 1.1)
     - Run 36 (trunk)
   * - tap inputs apart at global route, core_clk / pkt_clk
     - no trunk
     - 0.043 / 0.072 ns
   * - register spread at global route after the delay chains, core / pkt / axil
     - 0.917 / 0.575 / 0.275 ns
     - 0.717 / 0.935 / 0.405 ns
   * - register spread, first extraction, core / pkt / axil
     - 0.965 / 0.531 / 0.264 ns
     - 0.789 / 0.967 / 0.372 ns
   * - register spread after ECO round 1, core / pkt / axil
     - 0.821 / 0.488 / 0.233 ns
     - 0.676 / 1.024 / 0.420 ns
   * - core_clk mean register arrival, first extraction
     - 2.674 ns
     - 2.075 ns
   * - setup / hold, first extraction
     - -0.296 / -0.154 ns
     - -0.081 / -0.107 ns
   * - utilization at global route
     - 53.45%
     - 53.79%

Three pkt_clk slot gates stayed in tap C2's local tree while their twins were lifted, and the chain
that the tap took for its four early registers then delayed them too (+0.603 to +0.637 ns at global
route). Channel mouths and rate loop gates stayed 0.15 to 0.39 ns late, because the lifts were judged
on the placement estimate. The trunk beat release 1.1 on core_clk and lost on pkt_clk and axil_clk,
so by the stop rule (two designs, then the better tree by its extracted figures, or the present tree
if neither beats 0.820 and 0.488 ns) release 1.2 keeps the builder's tree, and run 36 was stopped in
its second ECO round. The spread stays open after six attempts.

Spare cells
-----------

Run 36 placed 77 groups at the plan's 220 um pitch: 1,001 cells, 0.31 points at placement (51.71%
against 51.40% without them), and 53.79% already at global route with the trunk. Release 1.1's routed
53.61% plus 0.31 points would have left 0.08 points to the 54% limit, so the pitch became 260 um: 60
groups, 780 cells and 11,106 um2, 0.24 points (51.64% at placement). One planned point then fell on
the BIST controller's fence, which stopped the first placement with the new pitch::

  Error: place.tcl, 208 spares: group 31 lies in a placement fence

and such a point now moves west of the fence. ``check_floorplan`` passes with all 60 groups, and its
bad input without channel 4's east group fails as it must::

  FAIL spare group 53 in channel 4 is missing

Global route order
------------------

The second slew repair at global route now runs before the antenna repair. On run 33 the diodes came
first and the repair split three gate-enable nets with sg13g2_buf_1; run 37 leaves global route with
3 electrical misses against run 33's 27. The first extraction, against run 32's 336 misses
and -0.296 ns of setup:

.. list-table::
   :header-rows: 1

   * - First extraction
     - Run 32
     - Run 40
   * - setup at slow
     - -0.296 ns
     - +0.013 ns
   * - hold at fast
     - -0.154 ns
     - -0.167 ns
   * - electrical misses
     - 336
     - 354

The order cut the misses at global route from 27 to 3 but not those of the first extraction, which
the detailed routes' own detours set; the ECO's first round mends them (44 after it in run 40).

The ECO crash
-------------

Run 37's third ECO round stopped make signoff on a crash inside its repair session::

  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
   4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin

The round had started at setup +0.060 ns, hold +0.002 ns and 6 electrical misses, so the repair was
only working inside the 0.1 ns setup margin. The ECO's setup repairs now skip pin swaps, and a repair
session that ends without its database passes its round's input through with the rounds stopped
(``flow/lib/eco_stop.tcl``, tried on a copy of run 37's second round). Both came in 83307d0. Run 37 took that commit
in its own clone and make redid only the ECO, since its placement came out the same: its rounds
stopped after round 3 with round 2 standing (setup +0.127 ns, hold +0.002 ns, 4 electrical misses),
and its closing round put three buffers at slew drivers and left 0 misses on its estimate.

Run 37's sign-off
-----------------

The sign-off command ran on run 37's build with ``--only`` for the checks that give the recorded
figures, and found two faults of the release's own making::

  ERROR ir           0 of 1 items passed, 128 s
        error run: yosys exited with 1: .../layout/final.v:263092: ERROR: Cannot add cell `\spare_0_tiehi'
        because a signal with the same name was already created at .../layout/final.v:64421.7-64421.20!
  FAIL  parasitics   0 of 3 items passed, 139 s
        fail slow_1p08V_125C: 180 of 73181 loaded nets have no or partial parasitics (unrouted or open?):
        spare_58_tielo_1, spare_57_tielo_0, spare_58_tielo_0, spare_56_tiehi, spare_56_tielo_1 and 175 more
  FAIL  electrical   17 of 19 items passed, 139 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst _51450_/B 0.7235 ns (at most 0.7)

Each spare group's three tie nets carried their tie cells' names, which a netlist cannot hold, so power
and drop could not be computed and 180 nets lost their parasitics; they are now
``spare_<group>_<tie>_net``. The six slews sit on u_context.visit_s[22], which the flow's own final
extraction also reads at 0.72 ns after a closing round repaired on a 5% margin; the margin is now
10%. Setup (+0.128 ns), hold (+0.002 ns), clocks, slack, routing, placement, antennas, the grid and
the SDC checks passed. Utilization was 53.86% (project script), the spares 0.24 points of it. The
scan shift simulation could not build its bench from the same netlist. Both fixes are in 17c7c93, and
runs 39 and 40 started from clean clones of it.

Runs 39 and 40
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (run 40)
     - Result
   * - synthesis, floorplan and grid
     - 35 + 5 + 1 s
     - 48,229 cells
   * - placement
     - 306 s
     - 60 spare groups, 51.64%, WNS -0.153 ns with ideal clocks
   * - clock trees, func and shift
     - 337 + 35 s
     - the builder's tree, root buffers at the pins
   * - global route
     - 629 s
     - no overflow, setup -0.181 ns and 3 electrical misses on the fitted values, 53.72%
   * - detailed route
     - 884 s
     - no marker; extracted setup +0.013 ns, hold -0.167 ns (fast), 354 misses
   * - ECO rounds 1 to 5 and the choice
     - 191 + 343, 131 + 142, 137 + 270, 97, 1 + 1, 53 s
     - round 2 stands: setup +0.127 ns, hold +0.002 ns, 4 misses
   * - ECO closing round
     - 105 + 330 s
     - 3 buffers at slew drivers, 337 nets routed, no marker
   * - finishing and views
     - 87 + 209 s
     - GDS, abstract, three models, netlists, SPEF, SDCs, pin order
   * - sign-off run
     - about 35 min (drc 1,849 s, rtl 701 s, lvs 676 s)
     - SIGNOFF PASS, 31 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33 (release 1.1)
     - Run 40 (release 1.2)
   * - setup slack at slow
     - +0.151 ns
     - +0.104 ns
   * - hold slack at fast
     - +0.030 ns
     - +0.004 ns
   * - register clock pins at typical (sign-off)
     - 95.9 ps
     - 74.4 ps
   * - port registers from their clock's mean
     - 0.332 ns
     - 0.270 ns
   * - worst clock-tree pin at slow / typical / fast (clock report)
     - 0.154 / 0.126 / 0.107 ns
     - 0.148 / 0.105 / 0.089 ns
   * - register spread at slow, core / pkt / axil
     - 0.820 / 0.488 / 0.233 ns
     - 0.780 / 0.578 / 0.247 ns
   * - core_clk register spread at typical
     - 0.499 ns
     - 0.509 ns
   * - insertion at slow, core_clk
     - 2.699 ns
     - 2.664 ns
   * - clock network cells, area, power (clock cost, run 39)
     - 2,596, 57,182.6 um2, 22.80 mW
     - 2,579, 57,224.4 um2, 22.92 mW
   * - IR drop at 1.25 times peak power
     - 8.79 mV
     - 8.94 mV
   * - power at the workload
     - 93.66 mW
     - 94.33 mW
   * - utilization (project script)
     - 53.61%
     - 53.87%

The one clock-tree pin over 150 ps is gone: the far single load that left clkbuf_leaf_7_core_clk/A at
0.154 ns is now reached through buffers at most 450 um apart, and no pin reads over 0.148 ns at any
corner in either mode. The clock network has 17 cells fewer but 41.8 um2 (0.07%) more area and
0.116 mW (0.5%) more power than release 1.1's, mostly for the 55 spare flops on core_clk and pkt_clk
leaves; the target of no growth is missed by those amounts. pkt_clk's spread grew from 0.488 to
0.578 ns: its north channel mouths arrive 0.19 to 0.36 ns early after the first round's delay chains,
as in release 1.1, and now set its earliest registers.

Project scripts on run 40: scan_shift, four_state, utilization, grid_report, model_check and
proof_mutant93 pass; clock_report fails at slow and typical in both modes on the spreads above and
passes at fast (runs/clock_report_run39.txt, which run 40's own report repeats line for line;
runs/grid_report_run39.txt).

Release bars
------------

``signoff run signoff/lavenham_mcc.toml --release --out build/signoff_release`` ran on run 40's build
afterwards, from 01:48 to about 02:01. Its verdict, as it came::

  SIGNOFF PASS lavenham_mcc: 31 passed; not applicable: frozen, levels, faults

Lock and record passed under the release bars as well (18 of 18 figures within 2% of runs/signoff.csv).

What stays open
---------------

- The clock report's register spreads at slow and typical (signoff/pending), after six attempts.
- The trunk's open findings (F25, F26) apply only with ``clock_trunks`` set.
- The ECO crash in a pin swap is avoided, not explained: the installed OpenROAD is a stripped build.
- DRC did not check the macro interiors or metal density; LVS took the macros as black boxes.

