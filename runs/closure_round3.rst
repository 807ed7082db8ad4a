Closure, third round
====================

These runs build the RTL of the freeze (rtl/ unchanged since 17a8e5d) on the locked outline. Runs 23 to
27 are scratch runs of single stages on copies of the scripts, from run 23's placement or from run 21's
databases. Runs 28 and 29 are ``make signoff NUM_THREADS=12`` from clean clones, and run 30 continued
run 29's build from the tree stage. The scratch runs used 3 to 8 threads, so their figures need not
repeat in the later runs. Figures are at the slow corner unless a line says otherwise.

BIST controller (runs 23 and 28)
--------------------------------

Run 21's unit map put the BIST controller 96% in the channels of carriers 1 and 2. Its gate sat at the
centroid of its 42 registers, inside carrier 2's channel, and three registers elsewhere drew the tree
builder's root buffer for the branch 160 um away, into the gap on the other side of carrier 2's lower
macro. The gate's output (sg13g2_slgcp_1) then drove 756 um of wire to an sg13g2_buf_16 input, 0.158 pF,
and switched in 1.00 ns at slow (0.59 ns at typical, 0.34 ns at fast). The branch's registers arrived
0.72 ns after core_clk's mean on run 21's extraction.

Placement now fences the controller's 30 named cells (registers, clock gate and acknowledge
synchronizer) into an 80 x 60 um region just west of the channel mouths, half-way between the stacks
(348.5 to 428.2 um, 2,048.8 to 2,109.2 um). The fence is an exclusive region, so global and detailed
placement keep every other cell out of it. The logic follows the registers. Run 28's placement equals
run 23's (2,369,744 um2, -0.073 ns), and its unit map (``make unit_map``, runs/run28_units.png) gives:

.. image:: run28_units.png

.. list-table::
   :header-rows: 1

   * - Run
     - South spine
     - Channels
     - Center band
   * - 21
     - 4%
     - 96%
     - 0%
   * - 23 and 28
     - 19.5%
     - 0%
     - 80.5%

The 19.5% in the south spine are logic cells that drive the BIST bus towards carriers 0 to 2. At the
tree stage the controller's branch arrived 0.18 ns before core_clk's mean in run 23 and 0.10 ns before
it in run 25 (run 21: 0.09 ns before it). Routed, run 21's branch had come 0.64 ns late on global route
and 0.72 ns late extracted. Run 25's came 0.06 ns late on global route and 0.03 ns early after the
branch trim.

The gate's output was timed against the data limit because the timer applies a clock-path transition
limit only to pins of ideal clocks (OpenSTA's slew check treats a pin as a clock pin only when its clock
is ideal). With propagated clocks every pin of the tree, gates included, is checked against
``set_max_transition 0.70 [current_design]``. That is why the 1.00 ns at the gate and at its buffer's
input appeared among the data misses while the 349 clock-network pins over 150 ps appeared in no timer
report. A generated clock on GCLK would not change this, since it would be propagated too, and an SDC
cannot put a transition limit on a pin. The SDC therefore stays as it is, and the tree is built for
150 ps at slow and measured by our clock report (section Clock tree at slow).

Carrier 5's channel (run 23)
----------------------------

Carrier 5's channel registers drove its macros' pins through buffers that lay in carrier 4's channel
(place29361, place29393 and place29413 among them). Such buffers come from timing-driven global
placement, which keeps the buffers of its own repair (7,512 in run 21). Global placement had put
carrier 5's write and read-address registers into carrier 4's channel (y 3,500 um in run 21's
3_1_global.odb), and the buffers that it made for them stayed there when the flow returned the
registers to their own channel. Each such net then ran
from carrier 5's channel out through the mouth, along the spine to carrier 4's channel and back, and
reached the macros' pins at 0.74 to 0.80 ns against their 0.60 ns. The pins of carriers 0 to 4 that
we sampled (A_ADDR, A_DIN and B_ADDR bits) were all driven from their own channels.

Placement first returned, with the channel cells, every buffer, inverter or delay cell that reaches
only one carrier's channel cells and macros through other such cells (run 23: 207 cells in the first
return against 182 in run 21, and 2 after legalization). Run 28 showed that this missed the unnamed
logic of carrier 5's channel (section Run 28), so the return now takes every unnamed cell in a channel
or gap whose loads, through other unnamed logic, are all one carrier's channel cells or macros. In a
scratch placement of 7a3f744 (8 threads) that moved 395 cells in the first return and 31 after
legalization, and every driver of carrier 5's macro pins then lay in carrier 5's channel. Worst setup
at placement went from -0.073 to -0.153 ns.

Mouth repeaters (runs 24 to 30)
-------------------------------

``flow/lib/mouth.tcl`` is now a step of the global route and of every ECO round. It reads the slew
misses at slow against a threshold, and gives each net that enters a channel or, since 7a3f744, a gap
from elsewhere an sg13g2_buf_4 at its west mouth for its loads inside. On global route it runs on the layer values
fitted to the extraction, because the platform's give TopMetal1 no capacitance: run 21's global route
read 0.70 ns on place23448/A, which the extraction read at 1.28 ns. The threshold there is 0.60 ns,
and 0.65 ns on the extraction. Both edit the database after the repairs, because the resizer stops with
EST-0104 on a database that was edited after its parasitics were set (run 26's first attempt).

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Nets over the threshold
     - Repeaters
   * - 24, global route (0.60 ns)
     - 733
     - 168
   * - 25, global route (0.60 ns)
     - 707
     - 115
   * - 26, ECO round 1 on run 21's routed database (0.65 ns)
     - 151
     - 52
   * - 26, ECO round 2
     - 126
     - 41
   * - 26, ECO round 3
     - 102
     - 5
   * - 29, global route (0.60 ns)
     - 631
     - 160
   * - 29, ECO round 1 (0.65 ns)
     - 157
     - 10
   * - 30, global route (0.60 ns)
     - 612
     - 153
   * - 30, ECO round 1 (0.65 ns)
     - 167
     - 14

Run 26 is the ECO stage of this round on run 21's routed database (5_route.odb, 6 threads). Its
electrical misses went 995, 159, 87 and 83 over four extractions, against 995, 193, 160 and 155 in
run 21, while setup went -1.215, -0.629, -0.352 and -0.115 ns and hold -0.205, -0.064, -0.014 and
-0.014 ns. Setup was still gaining 0.24 ns a round when the three rounds ran out, so the stage now runs
up to five.

Global route repairs on the platform's values, as before. With the fitted values (run 23) its repair
inserted 1,006 buffers where run 21's inserted 467, and utilization reached 54.00% at global route
against 53.48% in run 21, which would have ended over the specification's 54%.

Clock tree at slow (runs 21 and 23 to 27)
-----------------------------------------

Run 21's routed tree, read one corner at a time with its own Liberty and extraction, had 349
clock-network pins over 150 ps at slow, 88 at typical and 13 at fast, on 62 nets. In nearly every case
the driver's output transition equals Liberty's for the net's whole capacitance as one lumped load, so
the cause is capacitance beyond what the cell can drive, mostly wire (0.173 fF/um at slow). Nets with
several loads routed 1.84 times their Steiner length.

.. list-table::
   :header-rows: 1

   * - Pins over 150 ps at slow
     - Nets
     - Kind and cause
   * - 216
     - 24
     - an sg13g2_buf_8 driving eight sg13g2_buf_16 in the six context branches, 550 to 760 um and
       0.22 to 0.29 pF, of which 0.13 pF are the buf_16 inputs
   * - 64
     - 16
     - long trunk nets of sg13g2_buf_8 (975 to 1,308 um), two of them from tree buffers inside a
       channel that route 1,213 um round a macro to reach a point 347 um away
   * - 26
     - 5
     - the BIST branch: 1.00 ns at the gate, leaf nets of 880 to 1,080 um
   * - 17
     - 4
     - sg13g2_buf_4 cluster buffers at the top of a clock driving branch heads up to 775 um apart
   * - 14
     - 7
     - other gates driving an sg13g2_buf_16 over 24 to 47 um
   * - 8
     - 3
     - roots: core_clk's pin 831 um from its root buffer through the SDC's sg13g2_buf_4, pkt_clk's
       328 um, and the last sg13g2_buf_4 of axil_clk's root delay driving 0.164 pF
   * - 4
     - 3
     - other sg13g2_buf_16 nets

Of the 549 sg13g2_buf_8 nets, every one under 241 um of route switched in under 100 ps and every one
under 427 um under 150 ps. A two-pin segment held 100 ps up to about 490 um, but 124 nets were over 100
ps and 40 over 150 ps. The specification's claim that an sg13g2_buf_8 every 300 um switches in under 100
ps held only for two-pin segments, and it now says so. An sg13g2_slgcp_1 holds 150 ps only within about
25 um of an sg13g2_buf_16 input.

The sg13g2_buf_16 level above the clusters is the tree builder's root buffer, which it uses at the top
of every branch. Taking sg13g2_buf_16 out of the buffer list changed nothing (run 23 had 932 of them and
the same arrivals as run 24, whose tree had 828 named ``__f_``), while the root buffer set to
sg13g2_buf_8 left 30 (run 25). The changes, each at its cause:

- The root buffer is sg13g2_buf_8. The clock buffers took 52,835 um2 at the tree stage of run 25,
  against 76,889 um2 with sg13g2_buf_16 in run 24.
- Tree buffers are sized up, one size a pass, where their loads exceed 0.10 ns at slow on the
  placement estimate with the clock wire values fitted to the extraction (run 25: 145, 23 and 4 in
  three passes), at 0.13 ns on global route and at 0.14 ns on each ECO extraction.
- Each clock gate moves beside its branch's root buffer after the tree is built (55 gates).
- Tree buffers inside a channel or gap whose loads lie outside it move west into the spine (2 in
  run 23).
- axil_clk's root delay ends in sg13g2_buf_8.
- Nets that drive only clock buffers and gates took double width and spacing on Metal3 to Metal5 in
  runs 24 to 29 (814 nets in run 25). The global and first detailed routes accepted the rule, and no
  repair stopped on ODB-0445, but run 29's ECO left pkt_clk unconnected under it, so the rule is off
  again (section Run 29).

A buffer at each clock pin (run 27: two sg13g2_buf_16 for core_clk and pkt_clk, 15 um inside the pin
and half-way to the sinks) was taken out again. The changed arrivals sent the tree stage's setup repair
down a chain of 50 sg13g2_buf_1 rebuffers on a context path (u_context.g_carrier[0].theta[1], -1.586
ns), where run 25 met setup at +0.083 ns.

Spread (runs 25 and 28)
-----------------------

This is the fourth attempt at the spread budget after release 1.0, and it balances the branches at
their heads instead of at the leaves. The branch trim of the global route now runs on the fitted layer
values: each head whose registers arrive on average more than 0.1 ns before the clock's mean gets a
chain of sg13g2_buf_4 at its clock input. Until run 28 the trim reached the mouths only (section Run
28). A second trim on the ECO's first extraction (0.08 ns) was tried in a scratch ECO started from run
28's second-round database (ECO_FROM=5_3_eco_round2, 6 threads). It trimmed 13 heads, and the detailed
route then stopped after its third iteration with ``checkConnectivity break`` on 92 clock nets that
carry the trunk rule. We took the trim out of the ECO and started run 29. The same scratch ECO without
the trim (3 threads) stopped the same way, on 94 nets, so the trim was not the cause. What the two
share is a start from a database that an ECO round wrote, which ``make`` never does: the flow's ECO
reads the detailed route's database, as run 28's did, and routed two rounds clean. The cause is not
found, and the trim stays on global route only until a run shows the ECO trim routing clean. At run 25's tree stage core_clk's mouths arrived 0.10 to 0.35 ns early and the slot
queues' head gates 0.35 ns late. On its global route the trim added 65 buffers.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - core_clk
     - axil_clk
     - pkt_clk
   * - 21, tree stage
     - 0.584
     - 0.301
     - 0.393
   * - 21, global route after the trim
     - 1.040
     - 0.319
     - 0.399
   * - 25, tree stage after the driver sizes
     - 0.799
     - 0.269
     - 0.419
   * - 25, global route before the trim
     - 1.144
     - 0.400
     - 0.731
   * - 25, global route after the trim
     - 0.683
     - 0.326
     - 0.418

The free branch of core_clk alone, 5,428 registers, spread 0.36 ns at the tree stage of run 23.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage (um2)
     - Global route (um2)
     - Global route, project script
   * - 21
     - 2,456,077
     - 2,466,840
     - 53.48%
   * - 23 (fitted values at global route)
     - 2,466,272
     - 2,490,836
     - 54.00%
   * - 24 (root sg13g2_buf_16, driver sizes)
     - 2,468,889
     - 2,485,126
     - -
   * - 25 (root sg13g2_buf_8)
     - 2,446,998
     - 2,462,689
     - 53.39%

Run 28
------

Run 28 is ``make signoff NUM_THREADS=12`` from a clean clone of 7d27b7a. Its placement and tree stage
equal runs 23 and 25, and its global route equals run 25's. The detailed route ended with no marker
(17 min), so the trunk rule routed clean. The ECO read:

::

   eco: round 1 extracted setup -0.392 ns hold -0.225 ns, 960 electrical misses
   mouth repeaters: 161 nets over 0.65 ns at slow, 3 repeaters
   clock trim: 0 buffers
   eco: round 2 extracted setup 0.116 ns hold -0.041 ns, 120 electrical misses

Setup on the first extraction was 0.82 ns better than run 21's (-1.215 ns), and one round closed it.
The 120 misses of the second extraction were read one by one, and three faults of this round's own
scripts stood behind most of them, so the run was stopped in its third ECO round and had no sign-off
run:

- Carrier 5's macro address pins still read 0.88 ns. Their driver, place29776, and a multiplexer of
  carrier 5's channel logic (_73264_) lay in carrier 4's channel. Only registers keep their names,
  so the return of channel cells saw neither. Placement now returns any unnamed cell in a channel or
  gap whose logic reaches only one carrier's channel cells and macros.
- The mouth repeaters looked nets up by the timer's names, which lack the database's escapes, so every
  net with a bus index in its name was skipped (among them carrier 0's a_din registers, whose loads in
  carrier 1's channel read 1.18 ns), and loads in the gaps between pairs were not served at all. The
  script now takes the nets over by object and serves gaps as well as channels.
- The branch trim looked the heads up the same way, so it skipped every gate with a bus index in its
  name, which is every gate but the mouths. This has been so since the trim was written (runs 13 to
  21 trimmed mouths only). In run 28's first extraction u_context.g_carrier[1]'s gate arrived 0.277
  ns early and was not trimmed.

Run 29
------

Run 29 is ``make signoff NUM_THREADS=12`` from a clean clone of 8d0fa87, with the fixes above and the
branch trim taken out of the ECO. Placement returned 395 and 31 cells (worst setup -0.153 ns), and the
tree stage met setup and hold (+0.083 ns, +0.040 ns at fast). On global route the mouths of core_clk
arrived 0.17 to 0.75 ns early and the trim, which now reached the gates too, added 26 buffers on
core_clk's heads alone. Global route placed 160 mouth repeaters on 631 nets over 0.60 ns, and its
utilization was 53.36%. The detailed route ended with no marker. The ECO read:

::

   eco: round 1 extracted setup -0.901 ns hold -0.184 ns, 904 electrical misses
   mouth repeaters: 157 nets over 0.65 ns at slow, 10 repeaters
   ERROR STA-1670 build/lavenham_mcc/5_3_eco_round2_slow.spef line 1292743, syntax error

The second round's extraction wrote pkt_clk with no connection. In the database the net still joins
its port to its two buffers, so its routed wire no longer reached them. pkt_clk is one of the nets
with the trunk rule, which the round's incremental detailed route ripped up and rerouted, and the
scratch ECOs of run 28's second round stopped on 92 and 94 of those nets (section Spread). The rule
is therefore off again (67b2c57). core_clk spread 0.945 ns, pkt_clk 0.615 ns and axil_clk 0.288 ns on
the first extraction, against 0.688, 0.400 and 0.316 ns in run 28. core_clk's mouths 5, 7 and 9 still
arrived 0.52 to 0.54 ns before the mean there, after seven trim buffers each on global route, where
they had read 0.70 to 0.75 ns early. The global route's estimate of the branches from the mouths into
the north channels is still far from the extraction, and the trim cannot make up for it.

Run 30
------

Run 30 is the flow of 67b2c57, with the trunk rule off, from run 29's tree-stage database: its build
folder took run 29's stages up to the tree, whose inputs are the same files, and ``make views
NUM_THREADS=12`` ran from the global route on. The global route placed 153 mouth repeaters on 612 nets
over 0.60 ns and trimmed 26 heads, and its utilization was 53.38% (53.40% after the detailed route).
The detailed route ended with no marker. The ECO read:

::

   eco: round 1 extracted setup -0.416 ns hold -0.150 ns, 924 electrical misses
   mouth repeaters: 167 nets over 0.65 ns at slow, 14 repeaters
   eco: round 2 extracted setup -0.363 ns hold 0.010 ns, 123 electrical misses
   mouth repeaters: 140 nets over 0.65 ns at slow, 1 repeaters
   eco: round 2, 157 nets to route again
   Signal 11 received

OpenROAD crashed in the second round's incremental global route (``global_route -end_incremental``),
after 70 new and resized cells had been legalized. The ECO stage has run the same steps for four
rounds before (runs 21 and 26), and the cause is not found. On the second extraction every macro input
read 0.594 ns or less at slow (carrier 5's 0.556 ns), the BIST gate's output 0.147 ns, and the 121 slew
misses were long nets outside the channels and the wires from far drivers to their mouth repeaters
(eco1_repeater_9/A 1.28 ns), which the next round's repair would have buffered. core_clk spread 0.957
ns, pkt_clk 0.555 ns and axil_clk 0.275 ns on the first extraction.

The second round's database was then finished by hand (``flow/lib/finish.tcl``) to read it with the
sign-off command (section Sign-off checks on run 30).

Slew misses by stage
--------------------

The placement and tree figures are on the platform's values, the global route's at the end of the
stage, and the rest on the flow's own extraction, which agrees with sign-off's within
1 ps (run 21).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21
     - Run 29
     - Run 30
   * - placement
     - 32
     - 63
     - 63 (run 29's)
   * - tree
     - 39
     - 23
     - 23 (run 29's)
   * - global route, end
     - 17 (platform's values)
     - 826 (fitted values)
     - 699 (fitted values)
   * - first extraction (electrical misses)
     - 995
     - 904
     - 924
   * - second extraction
     - 193
     - -
     - 123
   * - last extraction
     - 155 (fourth)
     - -
     - -

Sign-off checks on run 30
-------------------------

The sign-off command read run 30's finished database with ``signoff run signoff/lavenham_mcc.toml
--only timing,layout -j 12 --out build/signoff_run30`` (about 7 minutes). The function, logic and deck
groups were not run, nor drc and lvs.

::

   SIGNOFF FAIL lavenham_mcc (not signed off): 11 passed; failed: antenna, slack, clocks; open: electrical
   fail setup/func/slow_1p08V_125C: -0.36284 ns (at least 0), u_context.head_step[1]$_DFF_P_/Q to
     u_context.visit_s[10]$_SDFF_PP0_/D; 3 of 22258 endpoints miss, by 0.6175 ns in all
   fail pending/slew/*: nothing fails under the pending row lavenham_mcc:clocks:slew/*: remove the row
   fail slew/func/slow_1p08V_125C: 121 pins over; worst place26575/A 1.336 ns (at most 0.7)
   fail slew/func/typ_1p20V_25C: 13 pins over; worst eco1_repeater_9/A 0.8107 ns (at most 0.7)
   fail nets: 1 nets break an antenna rule: net26826 on Metal2 at grt_repeater_117/A (ratio 233.40)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (whole sign-off run)
     - Run 30 (timing and layout groups)
   * - Setup at slow (ns)
     - +0.031
     - -0.363
   * - Hold at fast (ns)
     - +0.047
     - +0.010
   * - Slew misses at slow, typical, fast
     - 155, 8, 2
     - 121, 13, 0
   * - Register clock pins over 150 ps at typical
     - 11 (worst 213 ps)
     - none
   * - Port register skew (ns)
     - 0.299
     - 0.465
   * - Utilization (project script)
     - 53.73%
     - 53.60%
   * - Power at the workload (mW)
     - 94.70
     - 93.76
   * - core_clk and pkt_clk spread at slow (ns)
     - 1.125, 0.426
     - 0.888, 0.638
   * - Clock-tree pins over 150 ps at slow, fast
     - 349, 13
     - 27, 0
   * - Antenna nets
     - 0
     - 1

The clocks check failed only on its pending row, which had nothing left under it, so the row is gone.
Setup, the slews and the antenna net are what the ECO's missing rounds would have worked on. The IR
check passed at 6.405 mV. The grid report, which reads a whole run's drop, was not made, so the
Metal1 rail under core_clk's leaf buffers has no figure this round.
