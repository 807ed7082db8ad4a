Release 1.4
===========

Release 1.4 is revision 2 of the block (BUILD 0x26), laid out again by the flow from ``rtl/``. It
repairs six functional faults of revision 1 and one that the design review of the repairs found
(design review, section Revision 2), and keeps revision 1's registers. The floorplan, the flow and
the 60 spare groups are release 1.2's, and no spare gate is in use.

Faults and their tests
----------------------

Each test was written from the interface and the specification by a bench writer who did not write
the repair, and each failed on revision 1's RTL (``rtl/`` of 2cf75df with ``eco/rev1/rtl.patch``)
before the RTL changed. The runs below are the committed bench of ed587e4 built with Verilator on
that RTL and on revision 2's.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Revision 1's RTL
     - Revision 2's RTL
   * - a short disable leaves the waiting packets, which then play
     - flush (after axil)
     - fail: STATE after carrier 1 enabled 8 core cycles after a disable with B and C waiting reads
       3, expected 0 (20 errors)
     - pass
   * - a carrier enabled during a memory test plays the macros' test words
     - mbist_enable (after mbist)
     - fail: composite sample 56 is 0019ffd5 through a test with carrier 3 enabled 30 core cycles
       after the START, expected zero
     - pass
   * - the rate loop can stop a carrier for good
     - step_floor (after boundary)
     - fail: carrier 0 at STEP 0x3FFFF, B has not ended 4,561 rotations after its follow, bound 4,033
       (7 errors)
     - pass
   * - carriers 6 and 7 never reach the composite at eight carriers
     - tb/eight_carriers.sh (eight_carriers, then flush)
     - fail: carrier 6 alone gives no nonzero composite sample within 400 rotations (exit 1)
     - pass (exit 0)
   * - STATE counts one packet twice at a start
     - state_read (after malformed)
     - fail: reads 0 0 2 4 4 4 5 of STATE[1] are not states that the carrier held in that order
       (10 errors)
     - pass
   * - counter reads during a packet reset are not frozen
     - counter_freeze (after reset_pkt)
     - fail: PACKETS read 171.9 ns into a packet-domain reset gives 0, expected 1 (9 errors)
     - pass
   * - a loop clamped on a small STEP outlasts its packets (review F43)
     - step_floor, its loop case
     - fail on revision 2's RTL without the loop clear: TRIM[3] after C's late discard reads
       fffc0000, expected 0 (3 errors)
     - pass

The torn count of the sixth fault cannot be shown in a zero-delay simulation; counter_freeze shows
the missing freeze. counter_freeze also reads the three counters first after a control reset alone,
which failed on a copy that read the held copies only. That was the repair's first version, which a
check of the documents against the RTL found before it was committed.

Design review
-------------

A reader who had only the requirements, the specification and the interface worked cases through the
changed rules (design review, section Revision 2). F43 was a fault of the repair itself: a loop clamped
at -2^18 on a small STEP played at the step floor, its next packet came late and was discarded without
a loop update, and every later packet played at the floor too. A late discard now clears the trim and
the integrator (c5f3db9), and step_floor's loop case failed first on a copy without that change.
Directed simulations showed F45 and F52 not to happen. F44 stays open.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - 47
     - clean clone of 2cf75df (release 1.3's landed commit) on this machine, empty build folder,
       ``make views NUM_THREADS=8``
     - final DEF equal to run 40's (md5 bec3385e), so the machine rebuilds release 1.2 exactly at 8
       threads as well as at 12
   * - 48
     - clean clone of 5dab77f (revision 2 before the design review), ``make views NUM_THREADS=12``
     - stopped after placement (WNS -0.712 ns with ideal clocks), since F43 changed the RTL
   * - 49
     - clean clone of c5f3db9, empty build folder, ``make views NUM_THREADS=8``; then the slew round
       of 816a5a6 on its closing round's database and ``make signoff RECORD=1``; then the slew round
       of a7babce and ``signoff run --only`` timing, clock, electrical, routing and antenna checks
     - the first sign-off, stopped in its DRC, failed only the clocks check
       (``slew/func/typ_1p20V_25C: 210.99 ps (at most 150), spare_3_flop/CLK``); with a7babce's slew
       round all the checks run passed; its views are the committed ones
   * - 50
     - clean clone of a7babce beside a copy of the locked limits, empty build folder, ``make views
       NUM_THREADS=8``; then d557ecc (run 49's views) and ``make signoff RECORD=1 NUM_THREADS=8``
     - ``SIGNOFF PASS lavenham_mcc: 30 passed``; final DEF equal to run 49's; project checks pass but
       the clock report (section Sign-off)
   * - 51
     - run 50's folder and build at 0a376ac (run 50's figures committed), ``signoff run
       signoff/lavenham_mcc.toml``
     - ``SIGNOFF PASS lavenham_mcc: 31 passed``, record judged (18 of 18)

Run 50's first start, on ed587e4, was stopped by hand in its detailed route to take 816a5a6. The route
had written ``5_route.odb`` ahead of the extraction, so make took the database for done and ran the ECO
without its parasitics. Run 50 was started again with those files deleted. A stage that is stopped
between its database and its extraction leaves a database that make takes for current, and the flow
does not guard against it.

Run 49
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis, floorplan and grid
     - 38 + 5 + 1 s
     - 48,553 cells (release 1.2: 48,229)
   * - placement
     - 331 s
     - WNS -1.678 ns with ideal clocks, on the read address broadcast from the scheduler to channel 5
   * - clock trees, func and shift
     - 400 + 38 s
     - setup +0.144 ns, hold +0.059 ns after repair
   * - global route
     - 864 s
     - no overflow; setup -4.808 ns before repair, -0.250 ns after, hold -0.170 ns (fast)
   * - detailed route
     - 848 s
     - no marker; extracted setup -0.267 ns, hold -0.233 ns (fast), 461 electrical misses
   * - ECO rounds 1 to 5 and the choice
     - 181 + 425, 124, 51 s
     - round 1 mended 420 misses and hold (-0.065 ns) but lost setup (-0.468 ns), so round 0 stands
   * - ECO closing round
     - 106 + 478 s
     - 1,050 nets routed; final extraction setup +0.043 ns, hold +0.021 ns, and 10 slew misses on
       two nets
   * - slew round (a7babce)
     - 62 + 180 s
     - 2 buffers at slew drivers and 2 clock buffers for spare_3_flop, 7 nets routed, no marker; no
       slew or capacitance miss on the final extraction
   * - finishing and views
     - 98 + 250 s
     - GDS, abstract, three models, netlists, SPEF, SDCs, pin order

The closing round judges slews before it routes. Two nets that it changed came out of its route over
the limit on the final extraction::

  _42876_/Y   (sg13g2_nor2_1, 4 loads over about 100 um)   0.70   0.97   -0.27 (VIOLATED)
  _41856_/Y   (sg13g2_inv_1, 4 loads over about 280 um)    0.70   0.86   -0.16 (VIOLATED)

The slew round (flow, section ECO) reads the closing round's routed extraction and puts an
sg13g2_buf_4 at each such driver. The first sign-off then failed its clocks check on one register:
the tree builder had hung spare_3_flop, in the south band, on a net whose five other loads stood 1.2 mm
north, and the flow's extraction read the pin under the limit. The slew round of a7babce also gives
each register clock pin more than 450 um from its tree buffer a chain of buffers. Run 50's log::

  eco: slew round starts at setup 0.043 ns hold 0.021 ns, 10 electrical misses
  eco: slew round, spare_3_flop/CLK lies 1221 um from the driver of clknet_7_42_0_core_clk_regs
  eco: slew round, 2 buffers at the drivers of nets over a limit
  eco: slew round, 2 clock buffers for 1 far registers
  eco: slew round, 7 nets to route again
  SUMMARY final                    slow  setup worst slack 0.043
  SUMMARY final                    fast  hold  worst slack 0.021

.. image:: release_1.4_layout.png

Sign-off (run 50)
-----------------

Run 50 cloned a7babce into an empty folder beside a copy of the locked limits and built every stage
with an empty build folder (``make views NUM_THREADS=8``). Its final DEF equals run 49's (md5 35cefdb1). It then took
d557ecc, which adds only run 49's views, and ran ``make signoff RECORD=1 NUM_THREADS=8``::

  SIGNOFF PASS lavenham_mcc: 30 passed; not applicable: frozen, levels, faults, record

The lock check compared the locked limits, and the rebuilt check found the committed abstract and timing
models equal to run 50's. The record check wrote the figures to runs/signoff.csv. Run 51 took 0a376ac,
which commits them, in run 50's folder and build, and ran ``signoff run signoff/lavenham_mcc.toml``;
its record check judged them (18 of 18 within 2%)::

  SIGNOFF PASS lavenham_mcc: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 40)
     - Revision 2 (run 50)
   * - setup slack, slow
     - +0.1035 ns
     - +0.0431 ns
   * - hold slack, fast
     - +0.0045 ns
     - +0.0213 ns
   * - synthesized cells
     - 48,229
     - 48,553
   * - cell area
     - 1,329,500 um2
     - 1,334,380 um2
   * - wire length
     - 5.2326 million um
     - 5.3188 million um
   * - power at the workload, slow
     - 94.333 mW
     - 94.686 mW
   * - IR drop at 1.25 x peak
     - 8.94 mV
     - 8.39 mV
   * - clock slew at typical, register clock pins
     - 74.4 ps
     - 74.8 ps
   * - port register arrival, widest
     - 0.270 ns
     - 0.317 ns (pkt_clk, slow)
   * - coverage, lines and branches
     - 98.4%, 97.2%
     - 98.5%, 97.5%
   * - mutants caught
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20 (survivors 92, 93, 101)
   * - DRC, LVS, antennas, routing
     - pass
     - pass

Project checks
--------------

The clock and grid reports are in runs/clock_report_run50.txt and runs/grid_report_run50.txt.

- scan shift on the final netlist: 10,610 scan flops in 8 chains, 128 bits shifted in 1,583 cycles, pass
- four-state simulation on the RTL: 10,136 output samples known, pass
- utilization: 53.98% (52 to 54%), spares 0.24 points of it, local density at most 65%, pass
- grid report: drop within 21.6 mV, every strap, via and tap within 70% of its limit at 1.25 times the run's
  power (94.69 mW, 109.59 mA per rail judged), pass
- model check of the timing models: 291 arcs within 5% or 20 ps at slow and fast, pass
- proof on mutant 93 (release spacing, ring clear hold, slot queue pair), pass
- eight-carrier testbench, pass
- clock report, fail: core_clk's registers spread over 0.896 ns at slow and 0.524 ns at typical against
  0.36 ns, pkt_clk's over 0.630 ns at slow against 0.40 ns; 43 clock-tree pins over 150 ps at slow (worst
  0.243 ns, clock_trim_4/A), 3 at typical, none at fast. Release 1.2 (run 39) had 0.780, 0.509 and
  0.578 ns and no pin over. In run 49 the ECO's first round trimmed the mouths, sized three clock
  drivers and split three clock nets (clknet_7_42_0_core_clk_regs among them, at 0.264 ns), but it lost
  0.2 ns of setup, so round 0 stood. The closing and slew rounds leave the tree alone, so the tree keeps
  the detailed route's sizes, which the sign-off's slow extraction, at 1.12 times the nominal
  capacitance, reads over the limit. The row ``scripts:clock_report`` in signoff/pending carries it.

A repair of the tree on the routed database, as in the first round but without its setup repair, is
the next step; it was not tried in this release.

Not run or not checked
----------------------

- The torn count of a counter read in a packet reset is not shown in simulation (section Faults and
  their tests).
- The eight-carrier test runs on the RTL only.
- F44 of the design review (a TIME or START write before CORE_READY is lost) stays open.
- The flow does not guard against a stage stopped between its database and its extraction (section
  Runs).
