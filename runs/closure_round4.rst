Closure, fourth round
=====================

These runs build the RTL of the freeze (rtl/ unchanged since 17a8e5d) on the locked outline. The
scratch runs are single stages on copies of the scripts, from run 30's databases, at 2 to 12 threads
(named in each section), so their figures need not repeat in the later runs. Runs 31 and 33 are
``make signoff NUM_THREADS=12`` from clean clones, and run 32 continued run 31's build from its
detailed route. Figures are at the slow corner unless a line says otherwise.

The ECO's crash
---------------

Run 30's ECO ran every round in one OpenROAD session. Each round read the extraction of the round
before, repaired with the resizer, edited the database (mouth repeaters, driver sizes, fanout splits),
and routed the changed nets between ``global_route -start_incremental`` and ``-end_incremental``. It
stopped in the second round:

::

   eco: round 2 extracted setup -0.363 ns hold 0.010 ns, 123 electrical misses
   mouth repeaters: 140 nets over 0.65 ns at slow, 1 repeaters
   eco: round 2, 157 nets to route again
   Signal 11 received
   Stack trace:
    0# 0x0000000000C92D85 in /usr/local/bin/openroad.bin
    1# 0x000000000003FD70 in /lib/x86_64-linux-gnu/libc.so.6
    2# 0x000000006668BFE0
   Segmentation fault

Three scratch runs were made before the flow changed:

- The crash repeats. The ECO of run 30's flow (67b2c57), started from run 30's detailed route
  (``5_route.odb`` and its extraction) at 12 threads as in run 30, read the same figures in both
  rounds (round 1 -0.416 ns, -0.150 ns, 924 misses; round 2 -0.363 ns, 0.010 ns, 123), listed the
  same 157 nets and stopped with ``Signal 11 received`` at the same point.
- The crash needs the session's history. The same script started from the database that run 30's
  first round had written (``ECO_FROM=5_3_eco_round2``, 12 threads) read round 2's figures exactly,
  made the same repair, listed the same 157 nets, and its incremental global route completed; the
  detailed route ended with no marker after its third iteration. The run was stopped there.
- A net made after another is destroyed takes the destroyed net's slot. In a probe session that read
  the round-2 database and its slow extraction, a two-pin net (net35407, 2.7 fF of wire) was destroyed
  through odb and a new net created: it had the same database id (58702), and the timer listed its
  driver among the unannotated ones, with no wire capacitance. So the plain destroy leaves no stale
  network in this release; the path that the resizer takes (journal restores and cell swaps) could not
  be probed from Tcl.

The binary is stripped, so the stack trace gives addresses only, and no line of the tool names the
function. OpenROAD's issue tracker holds a report of a crash at this point ("SIGSEGV in
PrimaDelayCalc::simulate1 via est::EstimateParasitics::updateParasitics(): incremental global route
re-enters the timer while edited nets still carry pre-edit parasitic networks"), reproduced on a
version 79 commits after the 26Q3 tag, and its fix ("est: delete the parasitic network when its dbNet
is destroyed") was merged in August 2026. The installed OpenROAD reports version 26Q2, so it predates
the fix. The pattern of the report, nets destroyed and made anew by repairs in a session that carries
extracted parasitics, then an incremental route that re-enters the timer, is that of run 30's session,
and the crash depends on the session's history as the report's does. The cause is therefore taken as
that fault, not proved: this project does not use the Prima delay calculator, so the crash here would
come from the report's second path, the table calculator's reduction of an inherited network, which
the report says gives wrong delays without a crash.

Which delays earlier repairs used: in every ECO round up to run 30, the repair read the round's
extraction and estimated the nets that it changed from placement; in the second and later rounds of
one session, nets that an earlier round had destroyed and remade could carry parasitics inherited
from a destroyed net, if the fault above is present. Run 21's four rounds ran so, and its figures
came from the sign-off command, which reads the final extraction on its own, so its sign-off figures
stand; only the choices of its later repairs may have rested on wrong delays.

The ECO is now one make stage per round, each of two sessions (flow notes, ECO): the repair session
reads the round's input and its extraction, repairs, edits, legalizes, destroys the changed nets'
wires and writes the list of changed nets; the route session loads no timing views, routes those nets
globally and in detail, repairs antennas and extracts. No session both carries parasitics and routes
incrementally. A scratch of the new stages (99f2841, 4 threads) from run 30's round-2 database as its
input routed round 1's 186 changed nets with no marker after the fourth iteration, and round 2 read
setup +0.040 ns, hold +0.010 ns and 46 electrical misses on round 1's extraction (against -0.363 ns,
0.010 ns and 123 on its input).

Repair at global route
----------------------

The global route repaired slews and setup on the platform's layer values until run 30, which give
TopMetal1 no capacitance. It now repairs on the values fitted to the extraction. Scratch on run 30's
tree database (4 threads, 99f2841 less the fanout split at global route):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold, fast (ns)
     - Electrical misses
     - Design area (um2)
   * - run 30, global route repaired (platform's values)
     - -0.936
     - -0.084
     - 699 (fitted values, after repeaters)
     - 2,462,152
   * - scratch, global route before repair (fitted values)
     - -3.976
     - -0.109
     - 2,415
     - -
   * - scratch, after repairs, repeaters and trims
     - -0.405
     - -0.124
     - 32
     - -
   * - scratch, after the second slew repair
     - -0.261
     - -0.124
     - 6 (fanout 16 on six mouth branch buffers)
     - 2,467,236

The second slew repair buffers the wires from far drivers to the new mouth repeaters (8 nets). The six
fanout misses are the tree builder's merged levels, which the global route now splits too. The area
grew by 5,084 um2, about 0.1 point of utilization.

The setup path into u_context.visit_s[10]
-----------------------------------------

On run 30's first extraction the worst path into u_context.visit_s[10] starts at selected_trim[1] and
reads -0.148 ns: 6.3 ns of logic, and a launch clock 0.33 ns later than the capture clock (leaf
clkbuf_leaf_772_core_clk_regs at 3.085 ns against clkbuf_leaf_758_core_clk_regs at 2.760 ns, the two
branches parting at clkbuf_4_0_0 and clkbuf_4_1_0), of which clock reconvergence gives back 0.217 ns.
On run 30's second extraction the path from u_context.head_step[1] reads -0.363 ns: the first round's
setup repair had put 26 sg13g2_buf_1 rebuffers in a row on it (rebuffer35551 to rebuffer35577, 2.9 ns
from 6.84 to 9.77 ns). Neither a detour nor the fence made it long. Each ECO round now removes every
rebuffer that drives or is driven by another after its setup repair, and repairs setup again without
buffering: scratch on run 30's first extraction (3 threads) removed 44 and the second repair ended at
+0.058 ns on the estimate, where the first had ended at -0.369 ns, with no chain left.

The last antenna net
--------------------

Run 30's last antenna net, net26826, was the wire from a far driver to a mouth repeater's input on
Metal2 (233.4 against 200), which two repairs did not mend. Every mouth repeater now gets an
sg13g2_antennanp at its input when it is made, on global route and in the ECO.

Clock-tree pins at slow
-----------------------

Run 30's 27 clock-tree pins over 150 ps at slow were read on its finished database:

- core_clk's pin, clkbuf_0_core_clk/A and delaybuf_101_core_clk/A (0.27 to 0.28 ns): the root net
  ran 831 um from the pin. The tree stage now puts an sg13g2_buf_16 just inside the core at the
  core_clk and pkt_clk pins (core_clk at 1,146.5 / 2,079.4 um, pkt_clk at 15.1 / 2,079.4 um). Scratch
  on run 30's placement (2 threads): setup +0.107 ns and hold +0.040 ns at fast after the tree
  stage's repairs, 1,523 hold buffers (run 30: +0.083 ns, +0.040 ns, 1,520), and no rebuffer chain;
  run 27's chain did not recur.
- The register bank's group branches (clkbuf_3_*_0_u_regs.g_carrier[3 to 5].group_clk/A, 0.16 to
  0.18 ns): clkbuf_0_u_regs.g_carrier[5].group_clk, already an sg13g2_buf_16, drove eight level
  buffers spread over 169 x 390 um (0.29 pF).
- clkbuf_leaf_4_pkt_clk/A and clkbuf_leaf_1_core_clk/A (0.21 ns): an sg13g2_buf_16 drove one load 850
  um and 1,180 um away.

An sg13g2_buf_16 cannot grow, so each ECO round now splits the loads of a clock net whose
sg13g2_buf_16 still misses 0.14 ns: two groups along the loads' longer extent, each with an
sg13g2_buf_16 at its centroid, or one buffer half-way to a single far load. Scratch on run 30's first
extraction (3 threads) split 13 nets with 22 buffers, among them the group clocks of carriers 1 and 3
to 5 and both far leaves.

Spread
------

Item 1 made the ECO restartable, so the fifth attempt trims the branch heads on the first extraction,
in the ECO's first round, at 0.1 ns. In the scratch of the new stages (section The ECO's crash) it put
38 buffers on 13 heads, and the next extraction read core_clk's spread at 0.762 ns (0.888 before) and
pkt_clk's at 0.511 ns (0.638 before).

Run 31
------

Run 31 is ``make signoff NUM_THREADS=12`` from a clean clone of 99f2841. While its tree stage ran, the
clone took 14e4651 and 6463ad0 (chained rebuffers and clock load splits in the ECO), which change no
file that the stages before the ECO read except ``flow/lib/clock_repair.tcl``, and that one only by a
procedure that the ECO alone calls. The tree stage began on 99f2841's copy; the global route and the
ECO read 6463ad0's. Stage times: placement 326 s, tree 349 + 38 s, global route 473 s, detailed route
853 s, ECO rounds 217 + 316 s, 143 + 283 s and 130 + 271 s.

The tree stage equals the scratch on run 30's placement (setup +0.107 ns, hold +0.040 ns at fast).
The global route read, on the fitted values:

::

   FIGURES global route             setup -3.679 ns  hold -0.100 ns  2262 electrical misses  utilization 53.12%
   mouth repeaters: 336 nets over 0.60 ns at slow, 63 repeaters
   clock trim: 27 buffers
   clock fanout: 12 buffers
   FIGURES global route repeaters   setup -0.626 ns  hold -0.067 ns  34 electrical misses  utilization 53.45%
   FIGURES global route repaired    setup -0.520 ns  hold -0.067 ns  27 electrical misses  utilization 53.45%

Of the 27 misses at the end of the global route, 25 sit on three nets into clock gates' enables
(1.33 to 1.98 ns): the antenna repair had put four to six diodes on each, which took them over the
fanout limit of 8, and the second slew repair then split them with sg13g2_buf_1 fanout buffers that
drive 9 pins over up to 920 um (fanout35601 to fanout35604). The second repair runs after the antenna
repair; it should run before it. That order is not changed in this round.

The ECO read:

::

   eco: round 1 starts at setup -0.296 ns hold -0.154 ns, 336 electrical misses
   eco: round 1, 18 chained rebuffers removed
   eco: round 1, 771 nets to route again
   eco: round 2 starts at setup -0.172 ns hold 0.014 ns, 33 electrical misses
   eco: round 3 starts at setup -0.001 ns hold -0.027 ns, 4 electrical misses
   eco: round 4 starts at setup -0.090 ns hold -0.043 ns, 8 electrical misses
   eco: round 4 repairs nothing: round 3 gained less than 5 ps of setup and mended no electrical miss, so round 2 stands

The first extraction started with 336 electrical misses and setup at -0.296 ns, against 924 and
-0.416 ns in run 30: the aim of under 100 misses and setup within 0.15 ns of zero was not reached. 220
of the 336 were pins of unnamed logic cells at 0.70 to 0.90 ns, which the estimate on global route had
put just under the limit, and 27 were the fanout buffers and diodes above.

The stages completed, and ``make signoff`` ran the sign-off command on round 2's database:

::

   SIGNOFF FAIL lavenham_mcc (not signed off): 22 passed; failed: routing, antenna, lvs, parasitics, slack, rebuilt; open: electrical
   fail opens: 383 of 73361 signal nets open: net35655 (hold35664/X on Metal1 at 391.655 2172.532 um does not reach _35914_/A), ...
   fail slow_1p08V_125C: 383 of 72973 loaded nets have no or partial parasitics (unrouted or open?): net35644, ...
   fail hold/func/fast_1p32V_m40C: -0.027498 ns (at least 0), commit_timestamp[29]$_DFFE_PP_/Q to g_carrier[3].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_/D; 4 of 22156 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.000776 ns (at least 0), g_carrier[2].u_channel.data_select_q$_DFFE_PN0P_/Q to u_context.step_word[14]$_DFF_P_/D; 1 of 22258 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst _45230_/A1 0.7094 ns (at most 0.7)
   fail pending/nets: nothing fails under the pending row lavenham_mcc:antenna:nets: remove the row

383 signal nets were open. In the new route session the incremental router had routed only the nets
that already had guides: a net that the repair session made has none, and touching one of its pins did
not make the router take it. On round 1's database 303 of the 771 listed nets had neither guides nor
wires (a check on the database with ``unrouted_nets`` of ``flow/lib/eco_state.tcl``). Such a net has no
extracted parasitics, so the next round's timer read it on the placement estimate, and the sign-off
command's extraction found it open. The route session now
makes each listed net anew while the router listens (a new net takes the pins, type and flags, the old
one is destroyed and the new one takes its name), as the nets that the resizer made during an
incremental route in the one-session ECO were, and stops on any listed net without guides after the
global route or without wires after the detailed route. The check found the 303 nets on run 31's
round-1 database (its bad input), and on a scratch route of run 31's round-1 repair with the change
(12 threads) all 771 listed nets had wires, and the detailed route ended with no marker.

Two more faults came out of the ECO's logs:

- The clock load split put the buffer of a one-load group at the load itself, which left the long wire
  on the driver's net. Four nets (clknet_1_0_1_core_clk, clknet_7_2__leaf_core_clk_regs,
  clknet_0_axil_clk_regs, clknet_1_0_1_pkt_clk) were split again in every round, each time one level
  deeper, and core_clk's spread grew from 0.911 to 1.001 ns and pkt_clk's from 0.576 to 0.672 ns
  between the first and second extractions. A one-load group now gets its buffer half-way from the
  driver, and no buffer that a split made is split again.
- Tcl's ``file copy`` keeps the source's time, so the copies that a stopped round passes on looked out
  of date to the next make and were made again. Copies are now dated when made.

The third round made things worse (setup -0.090 ns, hold -0.043 ns, 8 misses), and its clock splits
are one reason. Round 2 stood. The flow then gained a closing round (``flow/lib/eco_close.tcl``): the
best round's database is repaired once more for slews, setup and hold, with no repeater, trim, size or
split. The antenna row no longer matched a failure: with the diodes at the mouth repeaters' inputs,
run 31 has no antenna net over the ratio.

Run 32
------

Run 32 continues run 31's build from its detailed route (``5_route.odb`` and its extraction), with the
ECO scripts of 3b0c135 and the closing round of 48874e2, in a copy of run 31's build folder, at 12
threads. No file that the stages up to the detailed route read differs from 99f2841 in content
(``git diff 99f2841 48874e2`` on them is empty). One hash file of make, that of
``flow/lib/clock_repair.tcl``, had been rewritten by a stopped make while the file held 6463ad0's
extra procedure; it was written again for the file's present content, which is 99f2841's, and dated
back by hand, so that make did not build the tree stage again. The rounds and the closing round read:

::

   eco: round 1 starts at setup -0.296 ns hold -0.154 ns, 336 electrical misses
   eco: round 1, 18 chained rebuffers removed
   eco: round 1, 771 nets to route again
   eco: round 2 starts at setup -0.053 ns hold 0.018 ns, 33 electrical misses
   eco: round 3 starts at setup 0.148 ns hold 0.018 ns, 13 electrical misses
   eco: round 4 starts at setup 0.151 ns hold 0.032 ns, 4 electrical misses
   eco: round 4 changed no net, so round 3 stands
   eco: closing round starts at setup 0.151 ns hold 0.032 ns, 4 electrical misses
   eco: closing round, 2 buffers at the drivers of nets still over the slew limit
   FIGURES ECO closing round repaired setup 0.151 ns  hold 0.050 ns  0 electrical misses  utilization 53.61%
   eco: closing round, 148 nets to route again
   SUMMARY final                    slow  setup worst slack 0.151
   SUMMARY final                    fast  hold  worst slack 0.030

Round 4 of an earlier start of this run found two slews 0.01 ns over the limit and two holds inside
the margin, changed nothing, and the route session stopped on the empty list (``ECO round 4 changed no
net and has not stopped``). Such a round now ends the rounds. The four misses left after round 3 were
two two-pin nets driven by sg13g2_a22oi_1 over 121 um (0.71 ns), which repair_design found and did
not mend; the closing round repairs slews at a 5% margin and then puts an sg13g2_buf_4 at the driver
of each net still over. In a scratch on round 3's database (3 threads) a margin of 20% changed 1,296
nets and 5% changed 144. Every route session of the run found its listed nets routed. Stage times:
ECO rounds 173 + 319 s, 124 + 240 s, 118 + 131 s, 135 s, closing round 91 + 235 s, finishing 87 s,
views 198 s.

.. list-table:: Electrical misses, setup and utilization by stage (runs 31 and 32 share the stages up to the detailed route)
   :header-rows: 1

   * - Stage
     - Electrical misses
     - Setup at slow (ns)
     - Utilization
   * - placement (platform's values)
     - 57
     - -0.153
     - 51.39%
   * - tree (platform's values; the scratch's log, whose figures run 31's equal, since a stopped make
       overwrote run 31's)
     - 29
     - +0.107
     - 53.12%
   * - global route, end (fitted values)
     - 27
     - -0.520
     - 53.45%
   * - first extraction
     - 336
     - -0.296
     - 53.46%
   * - second extraction (run 32)
     - 33
     - -0.053
     - -
   * - third extraction (run 32)
     - 13
     - +0.148
     - -
   * - fourth extraction (run 32, standing round)
     - 4
     - +0.151
     - -
   * - closing round, repaired (estimate)
     - 0
     - +0.151
     - 53.61%

Sign-off on run 32
------------------

``make signoff NUM_THREADS=12`` ran the sign-off command on run 32's views and database (views copied
into ``views/`` by ``make handoff`` first, and committed as 318dc09), then the project's checks:

::

   SIGNOFF PASS lavenham_mcc: 29 passed; not applicable: lock, frozen, levels, faults, record
   figures: ... power_mw=93.661 period_ns=7.2727 setup_slack_ns=0.15102 hold_slack_ns=0.030246 ... ir_drop_peak125_mv=8.7937

The lock check had nothing to compare in the build's own clone, which has no shared lock beside it;
the locked limits are the project's copy under ``signoff/``, which matches. drc took 2,090 s and lvs
814 s. Slews: none over at any corner (worst 0.693 ns at slow); register clock pins at typical 95.9 ps at
worst; port registers within 0.332 ns of their clock's mean (core_clk, slow); IR 6.42 mV on VDD and
7.03 mV on VSS at the worst instance; power 93.66 mW at slow on the workload.

.. image:: run32_layout.png

The project's checks: scan shift (8 chains, 128 bits each, 1,570 cycles), four-state, utilization
(53.61%, every region's local density at most 65%), grid report, model check (291 arcs at slow and at
fast within 5% or 20 ps) and the proof on mutant 93 pass. The clock report fails at slow in both modes:

::

   FAIL clock report: 1 clock-tree pins over their slew limit in mode func at slow
   FAIL clock report: core_clk register arrivals spread 0.820 ns (2.344 to 3.164) in mode func at slow, over the budget of 0.360 ns
   FAIL clock report: pkt_clk register arrivals spread 0.488 ns (2.215 to 2.703) in mode func at slow, over the budget of 0.400 ns
   PASS clock report, mode func, corner fast

The one pin is clkbuf_leaf_7_core_clk/A at 0.154 ns (run 30: 27 pins, up to 0.283 ns). axil_clk
spreads 0.233 ns, and the insertion delays are 2.699 ns (core_clk), 2.598 ns (axil_clk, after its 0.3
ns window) and the rest in the clock report, against 3.0 ns.

Run 33 and release 1.1
----------------------

Run 33 is ``make signoff NUM_THREADS=12`` from a clean clone of 1824405 with an empty build folder;
before its sign-off command started, the clone took 318dc09, which adds run 32's views only. Every
stage's figures equal run 32's, its final DEF is byte for byte run 32's, and its sign-off ended:

::

   SIGNOFF PASS lavenham_mcc: 29 passed; not applicable: lock, frozen, levels, faults, record

with the same figures (runs/signoff.csv unchanged). Its project checks match run 32's: all pass but
the clock report. Release 1.1 is commit 318dc09 (runs, Release 1.1).
