Release 1.6
===========

Release 1.6 is revision 2 of the block (BUILD 0x26), the RTL of releases 1.4 and 1.5, laid out again
with shared tie cells (Lavenham-MCC flow, section Floorplan). It brings the routed utilization back
within the specification's 53% and a point either way, which release 1.5 had left at 54.04%, and keeps
release 1.5's clock tree within the SDCs' 150 ps clock-path limit.

Cause
-----

Utilization counts every standard cell but fill and decap. Release 1.5's clock tree rounds added 111
buffers (2,255 um2, 0.05 points) to release 1.4's 53.98%, and the flow recovered no area anywhere. An
area breakdown of run 55's databases by cell and stage put 67,249 um2, 5.0% of the cell area, in tie
cells: 8,328 sg13g2_tiehi and 938 sg13g2_tielo, every one driving a single input. The floorplan stage's
``repair_tie_fanout`` gives each tied input a cell of its own, and every register without a reset ties
its RESET_B high (6,768 of them), so the ties alone took 1.5 points of the core. The Liberty fanout limit
is 8.

Repair
------

- Tie cells are shared after global placement (``flow/lib/ties.tcl``): the inputs of each tie kind are
  grouped with their nearest neighbours within 10 um, at most six to a cell, and each group keeps the
  tie of the input nearest its centroid, moved there. The spares' ties are left alone. In run 60 this
  takes 9,084 tie cells to 5,631 (3,453 removed, 25,060 um2, 0.54 points).
- The first version gave a group any tie cell. The floorplan names a tie after its load, so ties named
  after channel registers stood elsewhere, the channel step moved them, and the floorplan check failed
  on carriers 0 and 1 (runs 57 and 58). Each group now keeps a tie of its own inputs.
- The clock tree repair feeds a copy of a driver that stands more than 450 um from the driver of its
  input through a chain of sg13g2_buf_16, as a single far load is fed. In run 59 the tree builder had
  hung two south-band registers on a north leaf, round 1 gave them a copy 1,513 um from its driver, and
  the net above read 0.367 ns at slow.
- The slew round repairs the tree after its own buffers: the resizer cannot follow the tree repair's
  database edits, and run 59's slew round, with tree and data misses both, stopped on EST-0104.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - 57
     - clean clone of 49caf53 (ties within 20 um, first version), ``make views NUM_THREADS=8``
     - placement removed 5,796 tie cells (42,065 um2); ``check_floorplan`` on its placement failed on
       carriers 0 and 1 (53 and 37 tie cells named after channel registers in the spine between pairs);
       stopped in the clock tree stage
   * - 58
     - as run 57 with ties within 10 um, at 6 threads
     - stopped with run 57
   * - 59
     - clean clone of e404ae1 (ties within 20 um, each group keeping a tie of its own), 8 threads
     - floorplan check passed; no overflow at global route; ECO round 2 stood at +0.107 ns setup; the
       slew round stopped on EST-0104 with three tree nets over 0.145 ns at slow (worst 0.296 ns)
   * - 60
     - clean clone of a5cfac8 (e404ae1 with ties within 10 um), 6 threads, stopped in ECO round 2;
       then fdd8db1 (fe15d08's tree repair and slew round) in the same folder, ``make views
       NUM_THREADS=6``, which rebuilt from the clock tree rounds on; then 22f6e8b (its views) and
       ``make signoff RECORD=1 NUM_THREADS=6``
     - release 1.6: ``SIGNOFF PASS lavenham_mcc: 30 passed``; utilization 53.48%; no clock-tree pin
       over 150 ps at any corner or mode; project checks: every one passes but the
       clock report's spread budgets (run 63)
   * - 61
     - run 59's folder with fe15d08 (ties within 20 um), ``make views`` from the clock tree rounds on
     - utilization 53.16%, setup +0.116 ns, hold +0.019 ns; on the flow's extraction every tree pin within
       0.150 ns in func at slow, typical and fast, and axil_clk's registers spread 0.408 ns at slow
       against its 0.36 ns budget (ungated registers at 2.63 to 2.72 ns, those behind its six gates at
       2.87 to 3.04 ns)
   * - 62
     - run 59's folder with 7258e8f, which trimmed axil_clk's early registers to its budget in clock
       tree round 2
     - 90 buffers on 435 axil_clk registers; axil_clk spread 0.287 ns at the start of ECO round 1;
       stopped there when run 60 was taken, and 7258e8f was withdrawn
   * - 63
     - run 60's folder and build at 0f08eed (utilization row removed from signoff/pending), ``make
       signoff_checks SIGNOFF_CHECKS="utilization clock_slew clock_report"``
     - ``PROJECT CHECKS OPEN (signoff/pending): clock_report``
   * - 64
     - run 60's folder and build at 0f08eed (run 60's figures committed), ``signoff run
       signoff/lavenham_mcc.toml``
     - ``SIGNOFF PASS lavenham_mcc: 31 passed``, record judged (18 of 18)

Run 60's build is the one that a clean clone of fdd8db1 gives at six threads: the stages before the
clock tree rounds have the same inputs at a5cfac8 and fdd8db1, and make rebuilt every stage whose
inputs changed. The release commit differs from fdd8db1's flow in one comment of flow/lib/place.tcl,
which said that the ties take 0.9 points off, their figure at 20 um; make rebuilds from placement on
when that file changes, and the comment changes no command.

Run 60
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis, floorplan and grid
     - 47 + 5 + 1 s
     - 48,553 cells, as release 1.5
   * - placement, clock trees (func and shift)
     - 354, 438 + 41 s
     - 3,453 tie cells removed
   * - global route
     - 771 s
     - no overflow; setup -0.108 ns after repair
   * - detailed route
     - 1,340 s
     - extracted setup -0.292 ns
   * - clock tree round 1
     - 116 + 644 s
     - 41 nets over 0.135 ns mended, 86 nets routed
   * - clock tree round 2
     - 186 + 514 s
     - no net over 0.135 ns; 50 register-trim and 17 branch-trim buffers, 97 nets routed
   * - ECO rounds 1 to 5 and the choice
     - 130 + 446, 131 + 552, 121 + 190, 92 s
     - round 1 -0.590 to -0.024 ns; round 2 +0.140 ns, hold +0.013 ns, 7 misses, stands
   * - ECO closing round, slew round
     - 75 + 455, 47 s
     - 434 nets routed; setup +0.116 ns, hold +0.014 ns, no electrical miss; the slew round found no
       tree net over 0.145 ns and changed nothing
   * - finishing and views
     - 69 + 166 s
     - GDS, abstract, three models, netlists, SPEF, SDCs, pin order

.. image:: release_1.6_layout.png

Sign-off (run 60)
-----------------

Run 60 took 22f6e8b, which adds only its views to fdd8db1, in its folder and build, and ran ``make signoff
RECORD=1 NUM_THREADS=6``; make rebuilt no stage::

  SIGNOFF PASS lavenham_mcc: 30 passed; not applicable: frozen, levels, faults, record

The lock check compared the locked limits, the rebuilt check found the committed abstract and timing models
equal to run 60's, and the record check wrote the figures to runs/signoff.csv. Run 64 took 0f08eed, which
commits them, in run 60's folder and build, and ran ``signoff run signoff/lavenham_mcc.toml``; its record
check judged them (18 of 18)::

  SIGNOFF PASS lavenham_mcc: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 55)
     - Release 1.6 (run 60)
   * - setup slack, slow
     - +0.0976 ns
     - +0.1161 ns
   * - hold slack, fast
     - +0.0285 ns
     - +0.0136 ns
   * - placed cells
     - 73,882
     - 70,400
   * - cell area
     - 1,337,412 um2
     - 1,311,514 um2
   * - utilization (cells and macros over the core)
     - 54.04%
     - 53.48%
   * - wire length
     - 5.3140 million um
     - 5.2794 million um
   * - power at the workload, slow
     - 95.174 mW (clock network 23.02 mW)
     - 95.062 mW (clock network 22.97 mW)
   * - IR drop at 1.25 x peak
     - 8.39 mV
     - 8.32 mV
   * - clock slew at typical, register clock pins
     - 72.6 ps
     - 71.6 ps
   * - port register arrival, widest
     - 0.116 ns (pkt_clk, slow)
     - 0.178 ns (pkt_clk, slow)
   * - coverage, lines and branches
     - 98.5%, 97.5%
     - 98.5%, 97.5%
   * - mutants caught
     - 30 of 30, 17 of 20 (survivors 92, 93, 101)
     - 30 of 30, 17 of 20 (survivors 92, 93, 101)
   * - DRC, LVS, antennas, routing
     - pass
     - pass

Project checks
--------------

The clock and grid reports are in runs/clock_report_run60.txt and runs/grid_report_run60.txt.

.. list-table::
   :header-rows: 1

   * - Figure (clock report, sign-off parasitics)
     - Release 1.2 (run 39)
     - Release 1.5 (run 55)
     - Release 1.6 (run 60)
   * - clock-tree pins over 150 ps, slow / typical / fast
     - 0 / 0 / 0 (worst 0.148 ns)
     - 0 / 0 / 0 (worst 0.134 / 0.091 / 0.075 ns)
     - 0 / 0 / 0 (worst 0.134 / 0.095 / 0.075 ns)
   * - core_clk register spread, slow / typical
     - 0.780 / 0.509 ns
     - 0.601 / 0.393 ns
     - 0.561 / 0.372 ns
   * - pkt_clk register spread, slow
     - 0.578 ns
     - 0.507 ns
     - 0.445 ns
   * - axil_clk register spread, slow (budget 0.36 ns)
     - 0.247 ns
     - 0.352 ns
     - 0.297 ns
   * - insertion at slow, core_clk
     - 2.664 ns
     - 2.625 ns
     - 2.615 ns

Run 60's project checks ran with release 1.5's signoff/pending, whose row ``scripts:utilization`` then
stood under a passing check, so they ended::

  signoff_checks: signoff/pending lists checks that pass: utilization
  PROJECT CHECKS FAIL: utilization

Run 63 took 0f08eed, whose signoff/pending has no utilization row, in run 60's folder and build, and ran
``make signoff_checks SIGNOFF_CHECKS="utilization clock_slew clock_report"``; the three checks gave the
same results, and the target ended with exit status 0::

  PROJECT CHECKS OPEN (signoff/pending): clock_report

- utilization: 53.48% (range 52 to 54%), 70,400 cells, 1,311,514 um2 of them and 1,155,200 um2 of
  macros over the 4,612,354 um2 core; local density at most 65% in every region, pass
- clock_slew: every clock-tree pin within 150 ps in func and shift at slow, typical and fast, pass
- clock_report: fail on the spread budgets, core_clk 0.561 ns at slow and 0.372 ns at typical against
  0.36 ns, pkt_clk 0.445 ns at slow against 0.40 ns; axil_clk 0.297 ns within 0.36 ns; insertion within
  3.0 ns; open in signoff/pending
- scan shift on the final netlist: 8 chains, 128 bits shifted in 1,583 cycles, pass
- four-state simulation on the RTL: 10,136 output samples known, pass
- grid report: drop within 21.6 mV, every strap, via and tap within 70% of its limit at 1.25 times the
  run's power (95.06 mW, 110.03 mA per rail judged), pass
- model check of the timing models: 291 arcs within 5% or 20 ps at slow and fast, pass
- proof on mutant 93 (release spacing, ring clear hold, slot queue pair), pass
- eight-carrier testbench, pass
- port report (``make port_report`` on run 60's database with the flow's extraction): every port group
  meets its budget in both modes; the port registers' clocks lie within 0.070 ns (core_clk), 0.122 ns
  (axil_clk) and 0.178 ns (pkt_clk) of their mean at slow

Not run or not checked
----------------------

- Tie sharing was run at two radii only: 20 um (runs 59, 61 and 62; 0.91 points) and 10 um (run 60; 0.54
  points). The release takes 10 um because run 60 met every figure first; run 61, at 20 um, spread
  axil_clk's registers over its budget. The tie radius is not what decides that spread, and no flow step
  holds axil_clk to its budget: run 62's budget trim was stopped before its ECO and is not in the flow.
- The spread of axil_clk depends on where the tree builder hangs its gated and ungated registers: 0.352 ns
  in run 55, 0.408 ns in run 61 and 0.297 ns in run 60. A later layout may cross the budget again.
- Run 60's stages before the clock tree rounds were built at a5cfac8 and kept when fdd8db1 came in, since
  their inputs are the same; a clean clone of the release commit was not built from the start.
- A judgement that a crashed ECO repair session made is lost, as in release 1.5.
- The clock tree rounds' target and trim threshold were set from runs 52 and 53 and not swept.
- The torn count of a counter read in a packet reset is not shown in simulation, the eight-carrier test
  runs on the RTL only, and F44 of the design review stays open, as in release 1.5.
- The flow does not guard against a stage stopped between its database and its extraction.
