Closure on the frozen outline
=============================

These runs build the RTL of the freeze (17a8e5d, rtl/ unchanged since) on the outline that the
locked limits fix at RTL freeze, 1,183.2 x 4,141.2 um, and work the first pass's misses at their
causes. Every run uses NUM_THREADS=8 (run 13: 6) and the flow of the commit named in its section.
Figures are at the slow corner unless a line says otherwise.

Synthesis netlist (run 11)
--------------------------

ABC's delay script ended with ``buffer -c -p``, which put 50,483 buffers into run 10's netlist of
98,701 cells. The floorplan stage removed them again with ``remove_buffers``, so they did no work,
but sign-off reads the synthesized count against 1.5 times the 66,000-cell ceiling and run 10 stood
0.3% under that bar. The buffer step is gone from the script, and placement's repair buffers the nets.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Buffers
     - Logic cells
     - Flops
   * - run 10
     - 98,701
     - 50,483
     - 48,218
     - 10,476
   * - run 11
     - 48,229
     - 11
     - 48,218
     - 10,476

Placement on the new outline reads WNS -0.186 ns at 49% (one endpoint, ideal clocks), against
-0.098 ns at 50% for run 10's placement.

Clock tree (runs 10 to 13)
--------------------------

Run 10's tree looked balanced at the clock-tree stage and was not balanced once routed. With the
same final netlist, the placement estimate and the sign-off SPEF give these core_clk register
arrivals by region (mean, ns):

.. list-table::
   :header-rows: 1

   * - Region of run 10 (y, x in um)
     - Registers
     - Placement estimate
     - Extracted
   * - 0 to 600, 800 to 1,200 (south channels, east part)
     - 54
     - 2.79
     - 4.09
   * - 600 to 1,200, 800 to 1,200
     - 150
     - 2.73
     - 3.84
   * - 1,200 to 1,800, 800 to 1,200
     - 445
     - 2.78
     - 3.74
   * - 1,800 to 2,400, 0 to 400 (center band, west)
     - 979
     - 2.62
     - 2.47
   * - 2,400 to 3,000, 0 to 400
     - 741
     - 2.79
     - 2.56

The late registers hang on nets that join sinks of several channels. One of them,
clknet_8_64__leaf_core_clk_regs, runs from a buffer in the gap between pairs 1 and 2 to leaf buffers
in channel 0, gap 0-1 and channel 1, so its routes go round the macros:

::

     4    0.753    0.065    0.128    4.173 ^ clkbuf_8_64__f_core_clk_regs/X (sg13g2_buf_16)
                   1.178    0.618    4.791 ^ clkbuf_leaf_753_core_clk_regs/A (sg13g2_buf_16)

The tree builder also used sg13g2_buf_16 at every level (2,578 buffers), because the sink buffer
defaults to the root buffer, and the gated branches arrived 0.3 to 0.8 ns before the free registers
once routed.

The tree is now built as the specification's Clock tree section describes: buffer sizes per level,
one buffer per clock at the west mouth of each channel and gap that drives every clock pin inside
it, and each clock gate moved to its registers' centroid. The tree builder then balances the
channels and gates with 127 delay buffers (its latency balancing had not run in run 10).

.. list-table::
   :header-rows: 1

   * - core_clk registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
   * - run 10, tree stage, placement estimate
     - 2.521
     - 2.771
     - 3.164
     - 0.643
   * - run 10, sign-off SPEF
     - 2.280
     - 2.934
     - 4.941
     - 2.662
   * - run 12, tree stage, placement estimate
     - 2.394
     - 2.642
     - 2.927
     - 0.533
   * - run 12, global route
     - 2.175
     - 2.634
     - 3.000
     - 0.825

Run 12 still showed two faults at global route. Channel 2's branch arrived 0.43 ns before the mean on
core_clk and 0.42 ns on pkt_clk, because the placement estimate had overrated the wire from the mouth
into the channel. And the macros' clock pins, which sit 0.18 um inside the macro edge, had fallen
outside the openings, so the root's macro tree drove channel 1's A_CLK and B_CLK from buffers in
channel 0 and gap 1-2, across a macro (0.71 to 0.80 ns of slew against limits of 0.38 and 0.60 ns).
Run 13 takes each macro clock pin into its channel's branch and, at global route, gives every branch
head that arrives more than 0.1 ns early a buffer at its clock input until it is within 0.1 ns.

Congestion (runs 11 and 12)
---------------------------

Run 11 also gave placement's repair a maximum wire length of 500 um, so that the broadcast buses
would reach the routed layout within their slew limits. It added 3,489 repeaters, many of them
legalized into gaps and channel mouths, and global routing ended with 1,073 overflows (704 on
Metal5), nearly all at x 450 to 600 um, the channel mouths. Lower layer adjustments only halved it:

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments (Metal2, 3, 4, 5, TopMetal1)
     - Overflow
     - Wire length
   * - run 10
     - 0.65, 0.5, 0.15, 0.15, 0.1
     - 0
     - 6.98 m
   * - run 11
     - 0.65, 0.5, 0.15, 0.15, 0.1
     - 1,073
     - 7.69 m
   * - run 11, variant A
     - 0.65, 0.4, 0.1, 0.05, 0.1
     - 528
     - -
   * - run 11, variant B
     - 0.6, 0.3, 0.05, 0.0, 0.05
     - 275
     - -
   * - run 12, no maximum wire length
     - 0.65, 0.5, 0.15, 0.15, 0.1
     - 0
     - -

The maximum wire length is therefore left out, and long nets are repaired on their global and
extracted routes. Run 13 keeps variant A's adjustments, because the channel cells now all enter
through their own mouth.

Port registers and channel cells (runs 12 and 13)
-------------------------------------------------

Run 12's placement left 27 of 107 port registers more than 100 um from their pins: duc_data[31:23]
360 to 576 um, s_axis_tready 607 um, and ingress header registers 100 to 190 um. From run 13 every
register that a signal port reaches through buffers alone is moved in front of its pin, 15 um inside
the core, before legalization.

Run 10 had 173 of 3,942 channel cells outside their own channel and spine, most of carrier 5's write
registers in channel 4. Placement now returns such cells to their own pair after global placement
(181 in run 12) and again after legalization (4), and the floorplan check holds the rule.

Release run (run 14)
--------------------

Run 14 is ``make signoff`` of commit 0e61664 from a clean clone (runs, Release 1.0). Its stages up to global
route repeat run 13's figures exactly, although run 13 had placed at 6 threads. Global route trimmed five core_clk
mouths with 1 to 5 buffers and three pkt_clk mouths with 2 each:

::

  clock trim: core_clk_mouth_927434 -0.503 ns early, 5 buffers
  clock trim: pkt_clk_mouth_727437 -0.233 ns early, 2 buffers
  BRANCHES core_clk all    8143  mean 2.722  min 2.362  max 3.061  spread 0.699

The ECO's repair read -0.018 ns of setup and +0.050 ns of hold on its estimates, and -0.777 ns and +0.110 ns once
extracted. Before and after, by class, from the sign-off runs of run 10 and run 14:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 10
     - Run 14
   * - synthesized cells
     - 98,701
     - 48,229
   * - core_clk register arrivals at slow, spread
     - 2.280 to 4.941 ns, 2.662 ns
     - 2.406 to 3.124 ns, 0.717 ns
   * - pkt_clk register arrivals at slow, spread
     - 1.992 to 3.364 ns, 1.372 ns
     - 2.115 to 2.857 ns, 0.743 ns
   * - clock pins over 150 ps at typical
     - 31, worst 1,008 ps
     - 2, worst 184 ps
   * - clock buffers
     - 2,578 sg13g2_buf_16
     - sg13g2_buf_4, 8 and 16 by level
   * - port registers from the mean
     - 0.938 ns
     - 0.349 ns
   * - setup at slow
     - -1.114 ns, 437 endpoints, TNS -141.9 ns
     - -0.777 ns, 5 endpoints, TNS -1.27 ns
   * - hold at fast, func and shift
     - -0.097 ns, 15 and 13 endpoints
     - +0.018 ns
   * - slews and loads over at slow
     - 26 and 13
     - 31 and 34, and 6 clock buffers at fanout 16
   * - utilization
     - 54.32% (trial outline)
     - 51.03%
   * - channel cells outside their own channel and spine
     - 173
     - 0

The worst setup paths now run from channel registers to the context's step words across the center band, and
the slews and loads that remain sit on the ECO's own fanout buffers and on channel 0's write data. Eight checks
could not run on run 14, because each clock trim buffer and its net shared a name, which Yosys refuses when it
reads the final netlist back. The utilization miss follows from the outline: it was fixed at RTL freeze from run
10's area, whose tree used sg13g2_buf_16 throughout and whose hold repair added far more cells.

After run 14 (run 15)
---------------------

Two changes follow from run 14's reports. The trim nets are named apart from their buffers, and the ECO splits a
clock net that the tree builder left with more than 8 loads, giving each group of at most 8 its own sg13g2_buf_16
at its centroid (six nets, twelve buffers). Run 15 builds them from run 13's clock-tree database, at 8 threads from
global route on. We also tried a second ECO round from the first round's extraction, because the first round
judged its changed nets on global-route estimates (-0.018 ns) that extraction read as -0.777 ns. Its repair stopped
at once:

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place21247/X' and net 'net21247'
  at grid (752400, 874800): found route to 7 pins, expected 8

The round is left out again, and run 15 finishes from the first round. A sign-off run of the checks that run 14
could not complete, with timing, clocks and electrical (``--only``, not drc, lvs or the bench), gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Run 15
   * - gatesim, equiv, rtl, structure, crossings
     - error, name clash
     - pass
   * - power at slow
     - error
     - 93.90 mW (run 10: 118.09 mW)
   * - drop at 1.25 times peak power
     - error
     - 7.77 mV (run 10: 10.24 mV), grid report pass, worst density 29.8% on a Metal1 rail
   * - parasitics
     - 16 nets without parasitics
     - pass
   * - fanout on clock nets
     - 6 buffers at 16
     - pass
   * - setup at slow
     - -0.777 ns, 5 endpoints
     - -0.761 ns, 6 endpoints, TNS -1.41 ns
   * - hold at fast
     - +0.018 ns
     - +0.020 ns
   * - port registers from the mean
     - 0.349 ns
     - 0.354 ns
   * - slews and loads over at slow
     - 31 and 34
     - 31 and 32
   * - scan shift, eight chains
     - could not read the netlist
     - pass, 128 bits in 1,570 cycles
   * - utilization
     - 51.03%
     - 51.04%

Run 15's views are committed in ``views/``, and sign-off's rebuilt check passes on them. Setup, the slews and loads
on the broadcast nets, two clock pins at 184 ps, the spread budgets of the clock report and the utilization stay
open (signoff/pending).
