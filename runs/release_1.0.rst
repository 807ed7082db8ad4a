Release 1.0
===========

Release 1.0 is commit 0e61664. We cloned it into an empty folder and ran ``make signoff`` there with
NUM_THREADS=8 (run 14), from 17:18 to 19:00, so every stage, the sign-off run and the project's scripts
ran on files of that commit alone. The block is not signed off.

::

  SIGNOFF FAIL lavenham_mcc (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure,
  crossings, power, ir, parasitics, slack, clocks, electrical, rebuilt, goals

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 44 s
     - 48,229 cells, 11 buffers, 10,476 flops
   * - floorplan and grid
     - 9 s
     - 1,183.2 x 4,141.2 um
   * - placement
     - 260 s
     - WNS -0.186 ns at 49% with ideal clocks
   * - clock trees, func and shift
     - 437 s
     - 18 channel mouths, 128 delay buffers; setup +0.104 ns, hold repaired at slow and fast
   * - global route
     - 394 s
     - no overflow, 21 trim buffers, setup -0.299 ns, hold -0.220 ns
   * - detailed route
     - 1,233 s
     - 0 violations; extracted setup -2.244 ns, hold -0.294 ns (slow)
   * - ECO
     - 974 s
     - 0 violations, 0 antenna violations; extracted setup -0.777 ns, hold +0.110 ns (slow), +0.033 ns (fast)
   * - finishing and views
     - 275 s
     - GDS, abstract, three models, netlists, SPEF, SDCs, pin order
   * - sign-off run
     - about 38 min
     - drc 2,191 s, lvs 695 s, the rest under 7 min each

Sign-off
--------

Passed: lock, design, size, placement, bench, coverage (98.4% of lines, 97.2% of branches), grid,
antenna, macros, corners, mutants, constrained, exceptions, sdc, routing, lvs and drc. Not applicable:
frozen, levels, faults, record (14 figures written to runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.777 ns at slow in func on 5 of 22,258 endpoints (TNS -1.27 ns), u_context.step_word[12]
       from g_carrier[0].u_channel.data_select_q. Hold passes in both modes at every corner, worst +0.018 ns
       at fast. The pending rows for hold are to be removed.
   * - clocks
     - port registers within 0.349 ns of the mean (passes; its pending row is to be removed). 2 register
       clock pins at 184 ps at typical against 150 ps.
   * - electrical
     - 31 slews and 34 loads over at slow, 8 macro address pins over their typical slew limit, and 6
       clock-tree buffers at a fanout of 16.
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - error: Yosys stopped on the final netlist, where each clock trim buffer and its net were both named
       clock_trim_N.
   * - parasitics
     - 16 clock trim nets read without parasitics, from the same clash.
   * - rebuilt
     - the committed views were still run 10's when the run started.
   * - goals
     - no drop figure, because ir errored.

The figures: clock_latency_ns 3.112, clock_skew_ns 0.743, port_skew_ns 0.349, cell area 1,288,073 um2,
die area 4,899,868 um2, 69,413 placed cells.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four_state
     - pass, 10,136 output samples known
   * - model_check
     - pass at slow and fast, 291 arcs within 5% or 20 ps
   * - utilization
     - FAIL 51.03% against 52 to 54%; every region under 65%
   * - clock_report
     - FAIL: core_clk spread 0.717 ns (2.406 to 3.124) and pkt_clk 0.743 ns at slow against 0.36 and
       0.40 ns, 386 clock-network pins over 150 ps at slow and 9 at fast; insertion delay under 3.0 ns
   * - scan_shift
     - FAIL: iverilog could not read the final netlist (the same name clash)
   * - grid_report
     - FAIL: no power figure, because power errored

``signoff run signoff/lavenham_mcc.toml --release -j 4 --out build/signoff_release`` ran on the same build
afterwards, from 18:58 to about 19:19. Its verdict, as it came:

::

  SIGNOFF FAIL lavenham_mcc (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
  crossings, power, ir, parasitics, slack, clocks, electrical, rebuilt, goals; not applicable: frozen,
  levels, faults

Under the release bars record passes as well, and the same thirteen checks fail. rebuilt failed again because
the clone still held run 10's views.

After the run
-------------

The name clash and the fanout of 16 are fixed in the flow (commits 3609c04 and f826051). Those changes are not
part of release 1.0 and have not been through a whole sign-off run (runs, Closure on the frozen outline, run 15). Run 14's views were committed after the run (656bc34) and later replaced by run 15's. The
pictures ``release_1.0_layout.png``, ``release_1.0_density.png``, ``release_1.0_clock.png`` and
``release_1.0_placement_density.png`` were drawn from run 14's databases by ``make pictures``, and the
README's small picture is ``release_1.0_layout.png`` scaled to 45% with ImageMagick.
