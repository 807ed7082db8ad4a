Release 1.1
===========

Release 1.1 is commit 318dc09. Run 33 cloned commit 1824405 into an empty folder, with an empty
build folder, and ran ``make signoff NUM_THREADS=12`` there; before its sign-off command started it
took 318dc09, which adds only the views in ``views/`` (run 32's, from ``make handoff``). So every
stage, the sign-off run and the project's scripts ran on the files of 318dc09 alone.

::

  SIGNOFF PASS lavenham_mcc: 29 passed; not applicable: lock, frozen, levels, faults, record

The specification signs the block off only when that verdict comes with every project script
passing, and the clock report failed (section Project scripts). Release 1.1 is therefore not signed
off. Its README said that the block was signed off by the sign-off command, which is true of the
command's verdict alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 32 s
     - 48,229 cells
   * - floorplan and grid
     - 7 s
     - 1,161.6 x 4,065.6 um
   * - placement
     - 355 s
     - WNS -0.153 ns with ideal clocks, 51.39%
   * - clock trees, func and shift
     - 365 + 35 s
     - root buffers at the core_clk and pkt_clk pins; setup +0.107 ns, hold +0.040 ns at fast
   * - global route
     - 454 s
     - no overflow; setup -0.520 ns and 27 electrical misses on the fitted values, 53.45%
   * - detailed route
     - 826 s
     - no marker; extracted setup -0.296 ns, hold -0.154 ns (fast), 336 electrical misses
   * - ECO, rounds 1 to 5
     - 170 + 281, 115 + 263, 134 + 159, 121, 3 s; choice 50 s
     - round 3 stands (round 4 changed no net): setup +0.151 ns, hold +0.032 ns, 4 misses
   * - ECO, closing round
     - 87 + 232 s
     - 2 buffers at the drivers of the last slews, 148 nets routed, no marker
   * - finishing and views
     - 88 + 246 s
     - GDS, abstract, three models, netlists, SPEF, SDCs, pin order
   * - sign-off run
     - about 35 min
     - drc 1,973 s, lvs 815 s, the rest under 10 min each

Every figure of the stages equals run 32's, which continued run 31's build from the detailed route
with the same scripts: run 33 repeats it at the same thread count.

The final DEF of run 33 is byte for byte that of run 32, and runs/signoff.csv, which run 33's sign-off
wrote again, is unchanged.

Sign-off
--------

Every check passed: rebuilt, design, size, structure, placement, bench, antenna, crossings, equiv,
grid, parasitics, electrical, slack, corners, coverage (98.4% of lines, 97.2% of branches), macros,
gatesim, constrained, clocks, exceptions, sdc, power, routing, mutants (30 of 30, 17 of 20), ir, lvs,
rtl, drc and goals. Not applicable: lock (the clone has no shared lock beside it; the project's copy of
the locked limits under ``signoff/`` is what the run read), frozen, levels, faults and record (16
figures written to runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
   * - setup slack at slow
     - +0.151 ns (farrow_tag[19] to u_rotator.u_mult_i_mirror.g_booth[0].negative)
   * - hold slack at fast
     - +0.030 ns (time_value[27] to time_load_value[27])
   * - slews
     - none over at any corner; worst 0.693 ns at slow against 0.70 ns
   * - register clock pins at typical
     - 95.9 ps at worst against 150 ps
   * - port registers
     - within 0.332 ns of their clock's mean (core_clk, slow)
   * - IR drop at 1.25 times peak power
     - 8.79 mV against 21.6 mV
   * - power on the workload at slow
     - 93.66 mW
   * - utilization (project script)
     - 53.61%

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan_shift
     - pass: 8 chains (1,358 x 5, 1,353, 1,442, 891 flops) shifted 128 bits each in 1,570 cycles
   * - four_state
     - pass, 10,136 output samples known
   * - utilization
     - pass, 53.61% (52 to 54%), every region's local density at most 65%
   * - clock_report
     - FAIL at slow in both modes: core_clk spread 0.820 ns (2.344 to 3.164) and pkt_clk 0.488 ns against
       0.36 and 0.40 ns, one clock-tree pin over 150 ps (clkbuf_leaf_7_core_clk/A, 0.154 ns); pass at fast
   * - grid_report
     - pass: drop within 21.6 mV (8.03 mV on VDD, 8.79 mV on VSS), every strap, via and tap within 70% of
       its limit, the densest Metal1 at 39.1% of the LEF's limit
   * - model_check
     - pass at slow and fast, 291 arcs within 5% or 20 ps
   * - proof_mutant93
     - pass (release_spacing, ring_clear_hold, slot_queue_pair proofs and covers)

``make signoff`` therefore ended with an error from the project's checks, as it must while the clock
report fails; the row stands in signoff/pending with these figures.

Release bars
------------

``signoff run signoff/lavenham_mcc.toml --release --out build/signoff_release`` ran on run 33's build
afterwards, from 17:34 to about 17:46. Its verdict, as it came:

::

  SIGNOFF PASS lavenham_mcc: 30 passed; not applicable: lock, frozen, levels, faults

Under the release bars record passes as well (18 of 18 figures equal runs/signoff.csv), drc took 618 s,
and every other check passed as in the sign-off run. The same command on run 32's build, before run 33
ended, gave the same verdict.

What the release leaves open
----------------------------

- The clock report's budgets at slow, which the specification sets and the sign-off command does not
  judge: core_clk's registers spread over 0.820 ns and pkt_clk's over 0.488 ns against 0.36 and 0.40
  ns, and one clock-tree pin reads 0.154 ns against 150 ps (signoff/pending).
- DRC did not check the macro interiors or metal density; LVS took the macros as black boxes.

