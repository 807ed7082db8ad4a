First pass to GDS
=================

Runs of the physical flow on the outline of 1,168.80 x 4,090.80 um (core 4.672 mm2), NUM_THREADS=8. Slack is
from the flow's own sessions (slow and fast loaded together, placement or global-route parasitics unless said),
not from sign-off. Area is standard cells without fill plus the 1.155 mm2 of macros.

Run 1: first clock tree (4_1_cts, 4_2_cts_shift)
------------------------------------------------

Stage reached: clock tree with setup and hold repair in func, then shift hold. RTL as synthesized at 02:25
(95,693 cells, 10,295 flops).

The first attempt stopped in the tree builder::


    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_8.

With ``-dont_use_dummy_load`` the tree built, but with buffers every 100 um the core_clk register tree was 18 to 19
buffers deep. At 200 um it is 13 to 14 deep (1,137 buffers for 5,970 registers).

The built tree left core_clk at 2.26 to 3.29 ns at slow and axil_clk at 1.10 to 2.03 ns plus its 0 to 0.6 ns window.
Hold repair then stopped on the configuration paths from axil_clk into the datapath::


    u_rate_loop.head_ki[2]$_DFF_P_/D   required 2.743  actual 2.024  slack -0.719 (VIOLATED)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Cause: the two port clocks get separate trees, and core_clk's is about 1.2 ns deeper, while the paths between them
are timed as synchronous. The delay can only go on the D pins of registers whose other inputs have 0.1 ns of setup
slack, so repair gave up. Fix: ``clock.tcl`` puts delay cells at the axil_clk root until its mean register arrival
(window mean included) is within 60 ps of core_clk's at slow. One sg13g2_dlygate4sd3_1 did it (gap 0.013 ns).

.. list-table::
   :header-rows: 1

   * - -
     - tree only
     - axil_clk root delayed
   * - slow setup WNS after repair (ns)
     - 0.068
     - 0.090
   * - slow hold WNS after repair (ns)
     - -0.719
     - 0.056
   * - fast hold WNS after repair (ns)
     - -0.58
     - -0.160
   * - hold TNS after repair (ns)
     - -5.08
     - -0.16
   * - hold TNS before repair (ns)
     - -375.4
     - -294.3
   * - area, cells + macros (um2)
     - -
     - 2,446,802 (52.4%)


The macro inputs needed no special handling: the hold repair put sg13g2_dlygate4sd3_1 cells on them, and the
worst macro pin was left at +0.04 ns. Shift hold: 7 endpoints, 8 buffers, then +0.05 ns at fast. Clock buffers are
2,452 cells and 111,000 um2, mostly sg13g2_buf_16, because the tree builder takes the root buffer for the sinks too.
Not checked: skew within core_clk is 1.03 ns at slow (gated against free branches), and signoff's port-register
spread (300 ps) was not measured.

Run 2: first global route (5_1_grt)
-----------------------------------

Stage reached: global route, repair, antennas. No overflow on any layer (Metal2 48%, Metal3 32%, Metal4 28%,
Metal5 7%, TopMetal1 20% of the adjusted resources), 6.16 m of wire, 32 s for the route itself.

.. list-table::
   :header-rows: 1

   * - -
     - at global route
     - after repair and antennas
   * - slow setup WNS (ns)
     - -1.906
     - -0.105
   * - fast hold WNS (ns)
     - -0.311
     - -0.029
   * - setup TNS (ns)
     - -56.2
     - -0.105
   * - hold TNS (ns)
     - -29.1
     - -0.050
   * - area (um2)
     - -
     - 2,458,570 (52.6%)


Repair took 18 buffers and 48 upsizes for setup and 587 hold buffers (mostly macro inputs, A_ADDR and A_DIN),
then 196 + 16 diodes and 370 jumpers for antennas. The residue comes from the antenna step, which ran after timing
repair. With no overflow and timing within 0.11 ns at the pessimistic global-route parasitics, detailed routing
was started.

Run 3: first detailed route (5_2_route), stopped
------------------------------------------------

Stage reached: detailed route, iteration 15 of 64, after 20 minutes. Violations fell from 21,850 to 4,395 after
the first iteration and 92 by the 13th, then stalled::


    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 76.
    Viol/Layer      Metal2 Metal4 Metal5 To..l1
    Metal Spacing        1      0     10      3
    Short                0     60      2      0

Cause, from the iteration-10 report: every marker lies over a macro, for example Metal4 shorts between net20725
and VSS at (909.5, 1131.3) to (909.7, 1145.1), 35 to 49 um inside carrier 2's upper macro. The macro's Metal4 is
all obstruction bars and VDD!, VDDARRAY! and VSS! bars with 0.26 um gaps, so nothing can pass there, yet a net
coming down TopMetal1 over the macro to reach the channel was taken to Metal4 inside the gcell that straddles the
macro's edge. A region adjustment of 1.0 on Metal4 over the macros changed the global route by 0.1% and did not
remove them. Fix: the routing stage puts a Metal4 obstruction over each macro for global and detailed routing and
removes it before the database is written. Total wire length at the stop was 4.73 m (Metal2 1.18, Metal3 1.27,
Metal4 1.52, Metal5 0.49, TopMetal1 0.26), 482,522 vias.

Run 4: second detailed route (5_2_route), stopped
-------------------------------------------------

Stage reached: detailed route, iteration 11, after 22 minutes, on a rebuild from changed RTL (95,913 cells). The
tree and repair closed func at both corners this time (slow setup +0.143 ns, hold +0.049 ns at fast, 1,555 hold
buffers, axil_clk root delay of 6 cells), and global route ended at -0.038 ns setup (TNS -0.31 ns), hold met,
no overflow, 2,455,956 um2 (52.6%).

With the Metal4 obstructions the shorts inside carrier 2's macro were gone, but the route stalled again::


    [INFO DRT-0199]   Number of violations = 105.
    [INFO DRT-0199]   Number of violations = 103.
    [INFO DRT-0199]   Number of violations = 103.
    Viol/Layer      Metal2 Metal4 Metal5 To..l1
    Metal Spacing        1      0      4     49
    Short                0     16     11     22

Cause: all but one marker lie over carrier 3's lower macro (x 770 to 912 um, y 2,956 to 3,090 um), where nets from
the center band climb straight over the macro on TopMetal1 to its pins in channel 3. The markers are TopMetal1
wires 2.28 um apart, for example net24172 against net21751 at x 791.8 to 792.8 um. The technology LEF gives
TopMetal1 a 2.28 um pitch but a 1.64 um width and 1.64 um spacing, so only one track in 3.28 um is usable, and the
global router, which counts every 2.28 um track, offered about 44% more TopMetal1 than exists. The Metal4 markers
there are those nets' drops beside the obstruction. Fix: the TopMetal1 adjustment goes from 0.15 to 0.45 (0.3 for
the pitch, 0.15 of margin like the other layers). The RTL had changed again, so this fix went into a full rebuild.

Run 5: global route with TopMetal1 at 0.45, failed
--------------------------------------------------

Stage reached: global route, on a rebuild from changed RTL (placed 2,339,003 um2, 50.1%, slow WNS -0.51 ns). The
tree and repair closed func again (slow setup +0.052 ns, fast hold +0.035 ns, 2,114 hold buffers, 2,492,198 um2 or
53.3% after the tree). Global routing then ran all 50 extra iterations and stopped with overflow::


    Metal3          559112        215543           38.55%             1 /  0 / 14
    Metal4          757866        260122           34.32%             1 /  1 /  6
    Metal5         1088711        130827           12.02%             2 /  0 / 50
    TopMetal1          98658          7767            7.87%             1 /  0 /  2
    Total          2820224        774974           27.48%             5 /  1 / 72

Cause: TopMetal1 is the only upright layer over the macros (Metal2 to Metal4 are blocked there), and at 0.45 its
demand fell from 36,700 to 7,800 while the detours crowded Metal3 and Metal5. Fix: 0.3 on TopMetal1, exactly the
tracks that its width and spacing make unusable, with no further margin. The RTL had changed again
(mcc_scheduler.v), so the next run is again a full rebuild.

Run 6: full rebuild with TopMetal1 at 0.3, detailed route stopped at the time limit
-----------------------------------------------------------------------------------

Stage reached: detailed route, iteration 11, after 22 minutes. Stopped by hand at 3 hours from the start of this
work, as planned, so there is no 5_route.odb, no 6_final.*, no GDS of the design and no sign-off run. RTL as of
04:30 (10,381 flops after repair counts).

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - markers
     - area (um2)
     - util.
   * - placement
     - -0.569
     - -7.0
     - -
     - -
     - -
     - 2,335,398
     - 50.0%
   * - tree, after repair
     - -0.626
     - -6.5
     - +0.007 (fast)
     - -
     - -
     - 2,475,778
     - 53.0%
   * - global route
     - -1.516
     - -130.3
     - -0.499
     - 0
     - -
     - -
     - -
   * - global route, repaired
     - -0.893
     - -11.8
     - -0.085 (fast)
     - 0
     - -
     - 2,491,966
     - 53.3%
   * - detailed route, iteration 11
     - -
     - -
     - -
     - -
     - 179
     - -
     - -


Stage times: synthesis 50 s, floorplan 12 s, grid 2 s, placement 259 s, tree 287 s, shift hold 38 s, global route
with repair and antennas 659 s, detailed route 11 iterations in about 22 minutes (first iteration 3 minutes).

Setup. The new RTL is slower before any physical effect. The worst paths are 7 ns of logic in the scheduler and the
rate loop: u_scheduler.step_second_refuse and step_second_early (a ripple compare of time_value, about 18 levels
of nand2/nand3) and loop_error[31:29]. The tree's setup repair also left 14 sg13g2_buf_1 rebuffers in a row (1.6 ns)
on the step_second_early path. The routing stage now removes every rebuffer that drives or is driven by another
(73 here) before the global route and repairs again. At global route the chain is gone from that path, which now
reads -0.874 ns on logic and wire alone (global-route parasitics, which read pessimistic). These paths need RTL
work, since repair cannot shorten an 18-level compare.

Routing. No overflow at 0.3 on TopMetal1 (usage Metal2 50%, Metal3 33%, Metal4 31%, Metal5 7%, TopMetal1 22%,
6.4 m). The detailed route fell from 22,659 to 179 markers and was still losing about 5% an iteration::


    [INFO DRT-0199]   Number of violations = 188.
    [INFO DRT-0199]   Number of violations = 179.
    Viol/Layer      Metal2 Metal4 Metal5 To..a1 To..l1
    Metal Spacing        2      0      2      0    101
    Short                0      8     28      1     37

At iteration 10, 92 of 179 markers lay on TopMetal1 in x 900 to 1,000 um, y 1,100 to 1,200 um, over carrier 2's
upper macro beside the TopMetal1 supply column at x 930 um, and most others over the same stack. Cause: nets from
the channels of the south stack climb straight over a macro on TopMetal1 to the center band, because the channel
logic is not fenced into its channel and TopMetal1 is the only upright layer there. Not yet fixed. The next step is
the placement region per channel that the specification asks for, and a TopMetal1 adjustment over the macros, so
that channel traffic leaves by the spine as planned.

Exercised on this run's global-routed database in a scratch folder (build/finish_trial): fill (211,632 cells),
DEF, netlist and the KLayout stream. The GDS held the cell and SRAM layouts with no empty or unplaced cell, and pins
on the drawing and pin datatypes (Metal2 10/0 and 10/2, Metal3 30/0 and 30/2, TopMetal2 134/0 and 134/2) with
their names on 10/25, 30/25 and 134/25. Extraction stopped there, as it must without detailed routes. Not run:
the Liberty, LEF, SPEF and SDC views, and both sign-off runs.

Run 7: channel placement regions, abandoned
-------------------------------------------

Stage reached: placement. Each channel was made an exclusive region holding its carrier's channel cells (796
registers in all), and cells that later stages add inside a region were to join its group. Global placement
honoured the regions, but detailed placement did not finish::


    dpl::PlacementDRC::checkPadding(...)
    dpl::Opendp::prePlaceGroups()
    Segmentation fault

With a padding of 0 instead of 1 site it ran for 15 minutes on the same database without ending, and was stopped.
The regions were taken out again. The channel cells are placed by their connections to the macro pins, and the
specification now says so.

Run 8: TopMetal1 on its real pitch, first clean detailed route
--------------------------------------------------------------

Stage reached: detailed route and ECO, on the RTL of 0d96852 (synthesis of commit d7a8abf), NUM_THREADS=4 (an
8-thread run of the same commit gave exactly the same figures up to global route).

Cause of the stalls in runs 3 to 6: TopMetal1 is 1.64 um wide with 1.64 um spacing, so on the LEF's 2.28 um tracks
only every other track can be used, while the global router counted them all. Fix: TopMetal1 tracks at 3.28 um,
all usable, with an adjustment of 0.1. The detailed route then converged::


    [INFO DRT-0199]   Number of violations = 868.
    ...
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 5301888 um.

Timing once extracted was far worse than at global route: slow setup -2.152 ns (TNS -97.6 ns), 3.4 ns slews and
fanouts of 20. The worst path ran from ``g_carrier[0].u_channel.hold_q`` to carrier 5's ``read0_q``, 3.5 mm away::


    g_carrier[0].u_channel.hold_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)      3.640
    hold29896/X (sg13g2_dlygate4sd3_1)        0.187 pF              6.850
    place20968/X (sg13g2_buf_4)               0.482 pF              8.382
    _171319_/Y (sg13g2_nor2_2)                0.228 pF             11.415
    g_carrier[5].u_channel.read0_q$_DFF_PN0_/D                     11.520   slack -2.152

Cause: flat synthesis merged the six channels' equal registers on the broadcast write and BIST buses (95 flops),
so that one flop drove all twelve macros. Fix: the channel and slot queue keep their hierarchy through generic
synthesis and are flattened after it (10,476 flops instead of 10,381).

The new ECO stage was developed on this database. Its first versions stopped with RSZ-0074 (the repair rebuffers
along global routes, which a session holds only once it has routed) and with DPL-0033 (padding against locked
neighbours). With a global route in the session and no padding for the new cells it completed:

.. list-table::
   :header-rows: 1

   * - -
     - routed
     - after ECO
   * - slow setup WNS (ns)
     - -2.152
     - -1.241
   * - setup TNS (ns)
     - -97.6
     - -11.3
   * - fast hold WNS (ns)
     - -0.253
     - +0.037
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The setup residue is the merged registers, which an ECO cannot take apart.

Run 9: separate channel registers, global route overflowed
----------------------------------------------------------

Stage reached: global route, on the synthesis with separate channel registers (commit 7d8ad6b, NUM_THREADS=8).
The tree closed func setup at +0.075 ns and left fast hold at -0.217 ns. At global route, before repair, slow setup
read -2.636 ns and fast hold -1.132 ns on 1,558 endpoints. The hold repair added about 1,900 delay cells, after
which the incremental route stopped::


    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

In run 8, hold read -0.61 ns at global route and -0.25 ns once extracted, so global-route parasitics overstate the
hold misses by a wide margin. Fix: hold is no longer repaired at global route, only in the ECO stage on extracted
parasitics.

Run 10: first pass to GDS
-------------------------

Stage reached: GDS, views and a whole sign-off run, with the flow of commit 06f441e plus the ECO stage's hold repair
allowed to use setup slack, as landed with this record. NUM_THREADS=8. Synthesis gave 98,701 cells, 50,483 of them
ABC buffers that the floorplan removes, and 10,476 flops.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - setup TNS (ns)
     - fast hold WNS (ns)
     - hold TNS (ns)
     - markers
   * - placement (ideal clocks)
     - -0.513
     - -1.1
     - -
     - -
     - -
   * - tree, after repair
     - +0.075
     - 0
     - -0.217
     - -0.7
     - -
   * - global route, setup repaired
     - -0.187
     - -0.5
     - -1.132
     - -230.6
     - -
   * - detailed route, extracted
     - -1.878
     - -10.0
     - -0.919
     - -207.6
     - 0
   * - ECO, extracted
     - -1.114
     - -141.9
     - -0.097
     - -0.3
     - 0

Global route had no overflow (Metal2 51.8%, Metal3 36.7%, Metal4 33.4%, Metal5 10.7%, TopMetal1 6.6% of the
adjusted resources). The detailed route reached no marker in 17 minutes, with 5.24 m of wire. The ECO repaired 63
slews, 49 capacitances and 12 fanouts, brought setup to -0.04 ns and hold to +0.05 ns on its own estimates (about
1,500 delay cells, +1.4% area), and routed 8,332 nets again in 23 minutes to no marker and no antenna violation.

Once extracted, the ECO's result is worse than its estimates. The worst setup path runs from a context clock
gate's enable register through seven sg13g2_buf_1 of the enable's fanout tree and two of the new delay cells::


    clock network delay (propagated)                       3.304   launch
    u_context.g_carrier[2].u_clock_gate.enable$_DFF_PN0_/Q   3.902
    place24003/X (sg13g2_buf_1)                            7.413
    hold31494/X (sg13g2_dlygate4sd3_1)                     8.474
    hold31495/X (sg13g2_dlygate4sd3_1)                     9.308
    u_context.g_carrier[4].history[72]$_DFF_PN0_/D         9.934
    clock network delay (propagated)                       2.290   capture
    slack                                                 -1.114

Cause: the core_clk tree's gated and free branches arrive up to 1 ns apart, so the same registers see large hold
misses one way and setup misses the other, and the hold repair spent the setup slack. A tree balanced across the
clock gates is therefore the first change of the next pass, ahead of any further repair.

Stage times: synthesis 44 s, placement 227 s, tree 248 s, shift hold 41 s, global route 456 s, detailed route
1,017 s, ECO 1,409 s.

Sign-off of run 10
~~~~~~~~~~~~~~~~~~

``signoff run signoff/lavenham_mcc.toml -j 8 --record`` on run 10's database, GDS and netlists took 38 minutes,
most of it in drc. Verdict::


    SIGNOFF FAIL lavenham_mcc (not signed off): 27 passed; failed: slack, clocks, electrical;
    not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -1.1145 ns at slow (437 of 22,258 endpoints, 141.9 ns in all); hold -0.097 ns at fast in func (15
       endpoints) and shift (13), all on ``rd_addr`` into the channels' ``read_addr_q``. Across the core_clk
       to axil_clk window, hold is met (+0.025 ns at fast) and setup is not (-0.333 ns at slow)
   * - electrical
     - 26 slews over at slow (worst 2.766 ns on ``fanout25818/A``, limit 2.507), 13 loads over (worst 359.8 fF,
       limit 300), 6 macro address pins over their typical slew limit (0.523 ns, limit 0.476)
   * - clocks
     - 31 of 10,476 clock pins over 150 ps at typical (worst 1,008 ps on a channel 0 register), port registers
       up to 0.938 ns from the mean arrival on core_clk and 0.755 ns on pkt_clk (limit 0.5 ns)
   * - power, ir
     - 118.09 mW at slow on the workload, drop 8.19 mV at peak, 10.24 mV at 1.25 times
   * - drc, lvs, routing, antenna, placement, grid, macros
     - pass (macro interiors and density not checked by drc)
   * - equiv, rtl, gatesim, structure, crossings
     - pass
   * - design, bench, coverage, mutants, size, goals, lock, rebuilt
     - pass (coverage 98.4% of lines, 97.2% of branches)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass

The project's checks on the same run (``make signoff_checks``): scan shift, four-state, the clock report in both
modes at both corners and the grid report passed, and utilization failed at 54.32% against its 52 to 54%. The grid
report gives 136.7 mA per rail at 1.25 times power, 44.1 mA at the busiest tap, and the densest point at 59% of
the LEF limit on a Metal1 stub. ``make script_failures`` saw every check reject its bad input.
