Runs
====

Each row is a run of the flow on the RTL of the named commit, at the slow corner with scan
flops, clock gates, 5% OCV and 3% setup uncertainty. Area is standard cells without fill plus the
1.155 mm2 of macros. A dash is a figure that the stage does not give. The records beside this file
explain the runs that decided something (Trial placement, First pass to GDS, Closure on the frozen outline,
Closure, second round, Closure, third round, Closure, fourth round, Release 1.1, Release 1.2,
Release 1.3, Release 1.4, Release 1.5, Release 1.6).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - trial placement, 0ba2786
     - placement
     - -1.330
     - -2.482
     - -
     - -
     - -
     - 2,330,662
   * - trial placement, between 4b4e40a and 806ac09
     - placement
     - -0.293
     - -1.927
     - -
     - -
     - -
     - 2,331,154
   * - placement on the final outline, 5fb9a5d
     - placement
     - -0.136
     - -0.477
     - -
     - -
     - -
     - 2,311,219
   * - placement after the step 1.0 fix, 7d92c69
     - placement
     - -0.569
     - -7.006
     - -
     - -
     - -
     - 2,335,398
   * - CI run, e169851
     - placement
     - -0.098
     - -0.098
     - -
     - -
     - -
     - 2,334,264
   * - first pass, run 1 (working tree of about 02:25)
     - clock tree
     - 0.090
     - -
     - -0.160 (fast)
     - -
     - -
     - 2,446,802
   * - first pass, run 2
     - global route
     - -0.105
     - -0.105
     - -0.029 (fast)
     - 0
     - -
     - 2,458,570
   * - first pass, run 3
     - detailed route, stopped
     - -
     - -
     - -
     - 0
     - 76
     - -
   * - first pass, run 4
     - detailed route, stopped
     - -0.038 (global route)
     - -0.31
     - met
     - 0
     - 103
     - 2,455,956
   * - first pass, run 5
     - global route, failed
     - 0.052 (tree)
     - -
     - 0.035 (fast, tree)
     - 72 locations
     - -
     - 2,492,198
   * - first pass, run 6 (RTL of 7d92c69)
     - detailed route, stopped
     - -0.893 (global route)
     - -11.8
     - -0.085 (fast)
     - 0
     - 179
     - 2,491,966
   * - first pass, run 7 (channel regions)
     - placement, failed
     - -
     - -
     - -
     - -
     - -
     - -
   * - first pass, run 8, d7a8abf
     - ECO
     - -1.241 (extracted)
     - -11.3
     - 0.037 (fast)
     - 0
     - 0
     - -
   * - first pass, run 9, 7d8ad6b
     - global route, failed
     - -0.187 (global route)
     - -0.5
     - -1.132 (fast)
     - congestion in repair
     - -
     - -
   * - first pass, run 10, 9bc1d40
     - GDS and sign-off
     - -1.1145 (sign-off)
     - -141.9
     - -0.097 (fast, sign-off)
     - 0
     - 0 (router), drc pass
     - 2,537,743
   * - closure, run 11, working tree of d5914b9 with placement's maximum wire length
     - global route, failed
     - -
     - -
     - 0.040 (slow, tree stage)
     - 1,073
     - -
     - -
   * - closure, run 11 variants A and B (global route only)
     - global route, failed
     - -
     - -
     - -
     - 528 and 275
     - -
     - -
   * - closure, run 12, working tree of d5914b9
     - detailed route, stopped
     - -2.057 (extracted)
     - -60.9
     - -1.052 (slow, extracted)
     - 0
     - 0 (router)
     - 2,338,437 (placement)
   * - closure, run 13, d5914b9 to 0e61664
     - global route
     - -0.299 (global route)
     - -1.5
     - -0.220 (slow, global route)
     - 0
     - -
     - -
   * - release 1.0, run 14, 0e61664 from a clean clone
     - GDS and sign-off
     - -0.777 (sign-off)
     - -1.27
     - 0.018 (fast, sign-off)
     - 0
     - 0 (router), drc pass
     - 2,443,273
   * - run 15, 3609c04 and f826051 on run 13's tree, one ECO round
     - GDS and sign-off of 15 checks
     - -0.761 (sign-off)
     - -1.41
     - 0.020 (fast, sign-off)
     - 0
     - 0 (router)
     - -
   * - run 16, 4408e62 (release 1.0's flow on the new outline), 12 threads
     - GDS; ECO stopped on RSZ-0074
     - -1.321 (sign-off)
     - -2.11
     - -0.197 (fast, sign-off)
     - 0
     - 0 (router)
     - 2,466,849
   * - run 17, 2170c68 with fitted estimates and moved strangers
     - tree (stopped)
     - -3.158 (tree stage)
     - -
     - 0.121 (slow, tree stage)
     - -
     - -
     - 2,504,643
   * - run 19, 507adf0, leaves balanced to the 97th percentile
     - global route, 178 overflows
     - -4.151 (tree stage)
     - -28.8
     - 0.013 (fast, tree stage)
     - 178
     - -
     - 2,530,801
   * - run 20, 063d22a from a clean clone
     - global route, 98 overflows
     - -2.379 (tree stage)
     - -51.9
     - 0.037 (fast, tree stage)
     - 98
     - -
     - 2,535,472
   * - run 21, 7aa2a22 from a clean clone, three ECO rounds
     - GDS and sign-off
     - +0.031 (sign-off)
     - 0
     - 0.047 (fast, sign-off)
     - 0
     - 0 (router), drc pass
     - 2,478,124
   * - run 23, scratch, BIST fence and fitted values at global route
     - global route
     - -0.215 (global route, fitted values)
     - -2.97
     - -
     - 0
     - -
     - 2,490,836
   * - run 24, scratch, root sg13g2_buf_16 and driver sizes
     - global route
     - -1.092 (global route, fitted values)
     - -15.4
     - -
     - 0
     - -
     - 2,485,126
   * - run 25, scratch, root sg13g2_buf_8
     - global route
     - -0.530 (global route, fitted values)
     - -35.2
     - -
     - 0
     - -
     - 2,462,689
   * - run 26, scratch, ECO of this round on run 21's routed database
     - ECO, four extractions
     - -0.115 (extracted)
     - -
     - -0.014 (fast, extracted)
     - -
     - 0 (router)
     - -
   * - run 27, scratch, buffers at the clock pins
     - tree stage
     - -1.586 (tree stage)
     - -
     - -
     - -
     - -
     - -
   * - run 28, 7d27b7a from a clean clone, stopped in the ECO
     - ECO, two extractions
     - +0.116 (extracted)
     - 0
     - -0.041 (fast, extracted)
     - 0
     - 0 (router)
     - -
   * - run 29, 8d0fa87 from a clean clone, stopped in the ECO
     - ECO, one extraction (the second one's SPEF unreadable)
     - -0.901 (extracted)
     - -4.5
     - -0.184 (fast, extracted)
     - 0
     - 0 (router)
     - -
   * - run 30, 67b2c57 from run 29's tree stage, ECO stopped in round 2, finished by hand
     - finished database, sign-off timing and layout groups
     - -0.363 (sign-off)
     - -0.618
     - 0.010 (fast, flow extraction)
     - 0
     - 0 (router)
     - 2,472,160
   * - run 31, 99f2841 from a clean clone (ECO scripts of 6463ad0), to sign-off
     - sign-off run on ECO round 2 (383 nets left open by the ECO's route)
     - -0.001 (sign-off)
     - -0.001
     - -0.027 (fast, sign-off)
     - 0
     - 0 (router)
     - 2,473,146
   * - run 32, run 31's build from its detailed route with 3b0c135's ECO and 48874e2's closing round
     - sign-off run: SIGNOFF PASS
     - +0.151 (sign-off)
     - 0
     - +0.030 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,472,732
   * - run 33, 1824405 from a clean clone with an empty build, views of 318dc09 (release 1.1)
     - sign-off run: SIGNOFF PASS
     - +0.151 (sign-off)
     - 0
     - +0.030 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,472,732
   * - run 34, scratch, trunk with plain local trees on run 33's placement
     - tree stage
     - -0.288 (tree stage)
     - -5.6
     - -0.543 (fast, tree stage, before repair)
     - -
     - -
     - -
   * - run 35, scratch, trunk with lifts and fixed trunk cells on run 33's placement
     - tree stage (stopped in global route)
     - -
     - -
     - -
     - -
     - -
     - -
   * - run 36, 8e1006c from a clean clone, trunk and 77 spare groups, stopped in ECO round 2
     - ECO, one round
     - -0.081 (extracted)
     - -0.154
     - -0.107 (fast, extracted)
     - 0
     - 0 (router)
     - 2,481,165 (global route)
   * - run 37, 978b1dc from a clean clone, then 83307d0 from its detailed route, builder's tree and 60 spare groups
     - partial sign-off run (figure checks): failed ir, power, parasitics, electrical
     - +0.128 (sign-off)
     - 0
     - +0.002 (fast, sign-off)
     - 0
     - 0 (router)
     - 2,484,004
   * - run 39, 17c7c93 from a clean clone, make views and the sign-off figure checks with --record
     - partial sign-off run: 15 passed
     - +0.104 (sign-off)
     - 0
     - +0.004 (fast, sign-off)
     - 0
     - 0 (router)
     - 2,484,701
   * - run 40, 17c7c93 from a clean clone, sign-off on d312377 (release 1.2)
     - sign-off run: SIGNOFF PASS
     - +0.104 (sign-off)
     - 0
     - +0.004 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,484,701
   * - run 41, 03f3dd9 from a clean clone, make views (release 1.2's flow)
     - GDS and views; final DEF equal to run 40's
     - -
     - -
     - -
     - 0
     - 0 (router)
     - 2,484,701
   * - run 42, revision 1 on run 40's final database (working tree), sign-off with --record
     - sign-off stopped after routing failed (3 Metal2 spacings at held patches)
     - -
     - -
     - -
     - 0
     - 3 (sign-off router check)
     - 2,484,701
   * - runs 43 and 44, each revision's bench on the other's RTL (scratch copies)
     - bench: fail, as required
     - -
     - -
     - -
     - -
     - -
     - -
   * - run 45, revision 1 with held patches on run 40's final database, sign-off with --record
     - sign-off run: SIGNOFF PASS (revision 1)
     - +0.104 (sign-off)
     - 0
     - +0.004 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,484,701
   * - run 46, 5ee7683 from a clean clone on run 41's build folder, make signoff (both levels)
     - sign-off runs: SIGNOFF PASS on both levels
     - +0.104 (sign-off)
     - 0
     - +0.004 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,484,701
   * - run 47, 2cf75df (release 1.3) from a clean clone on this machine, make views at 8 threads
     - views: final DEF equal to run 40's (md5 bec3385e)
     - -
     - -
     - -
     - 0
     - 0 (router)
     - 2,484,701
   * - run 48, 5dab77f (revision 2 before the design review's F43), clean clone
     - placement, then stopped: the RTL changed
     - -0.712 (ideal clocks)
     - -6.110
     - -
     - -
     - -
     - 2,390,701 (placed, before the tree)
   * - run 49, c5f3db9 (revision 2), clean clone, make views at 8 threads; slew rounds of 816a5a6 and a7babce
     - views; first sign-off failed clocks (spare_3_flop at 211 ps); timing, clock and electrical checks pass after a7babce
     - +0.043 (sign-off)
     - 0
     - +0.021 (fast, sign-off)
     - 0
     - 0 (router)
     - 2,489,584
   * - run 50, a7babce and d557ecc (revision 2), clean clone, empty build folder, make views and make signoff
       RECORD=1 at 8 threads
     - sign-off run: SIGNOFF PASS, record written; clock report fails (spreads, 43 tree pins at slow)
     - +0.043 (sign-off)
     - 0
     - +0.021 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,489,584
   * - run 51, 0a376ac on run 50's folder and build, signoff run with the record judged
     - sign-off run: SIGNOFF PASS, 31 passed, record 18 of 18
     - +0.043 (sign-off)
     - 0
     - +0.021 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,489,584
   * - run 52, scratch on copies of run 50's databases to the detailed route, tree rounds of 389ce46
     - finish: tree pins within 0.136 ns at slow; axil_clk spread 0.399 ns over its budget
     - +0.052
     - 0
     - +0.028 (fast)
     - 0
     - 0 (router)
     - -
   * - run 53, as run 52 with the tree rounds of a77341a
     - finish: tree pins within 0.134 ns at slow; spreads 0.595 (core_clk), 0.515 (pkt_clk), 0.236 ns
       (axil_clk) at slow
     - +0.092
     - 0
     - +0.025 (fast)
     - 0
     - 0 (router)
     - -
   * - run 54, 389ce46, clean clone, empty build folder
     - detailed route, then stopped: a77341a changed the tree rounds
     - -
     - -
     - -
     - 0
     - -
     - -
   * - run 55, a77341a and c27e38d (release 1.5), clean clone, empty build folder, make views and make
       signoff RECORD=1 at 8 threads
     - sign-off run: SIGNOFF PASS, record written; no clock-tree pin over 150 ps; project checks fail on the spreads and utilization (54.04%)
     - +0.098 (sign-off)
     - 0
     - +0.029 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,492,612
   * - run 56, 0a648c4 on run 55's folder and build, signoff run with the record judged
     - sign-off run: SIGNOFF PASS, 31 passed, record 18 of 18
     - +0.098 (sign-off)
     - 0
     - +0.029 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,492,612
   * - run 57, 49caf53 (tie cells shared within 20 um, first version), clean clone
     - placement; floorplan check failed on carriers 0 and 1, stopped in the clock tree stage
     - -1.653
     - -16.347
     - -
     - -
     - -
     - 2,348,636
   * - run 58, as run 57 with ties within 10 um
     - placement, stopped with run 57
     - -1.684
     - -16.661
     - -
     - -
     - -
     - 2,365,640
   * - run 59, e404ae1 (ties within 20 um), clean clone
     - closing round; the slew round stopped on EST-0104
     - +0.103
     - 0
     - +0.017 (fast)
     - 0
     - 0 (router)
     - -
   * - run 60, a5cfac8 then fdd8db1 (ties within 10 um, release 1.6), clean clone, make views and make
       signoff RECORD=1 at 6 threads
     - sign-off run: SIGNOFF PASS, record written; utilization 53.48%; no clock-tree pin over 150 ps;
       project checks open on the spreads alone (run 63)
     - +0.116 (sign-off)
     - 0
     - +0.014 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,466,714
   * - run 61, run 59's folder with fe15d08 (ties within 20 um), from the clock tree rounds
     - finish: utilization 53.16%; axil_clk spread 0.408 ns at slow on the flow's extraction
     - +0.116
     - 0
     - +0.019 (fast)
     - 0
     - 0 (router)
     - 2,451,888
   * - run 62, run 59's folder with 7258e8f (axil_clk budget trim), from the clock tree rounds
     - ECO round 1, then stopped: run 60 was taken
     - -
     - -
     - -
     - 0
     - -
     - -
   * - run 63, 0f08eed on run 60's folder and build, make signoff_checks (utilization, clock_slew,
       clock_report)
     - project checks open on the spreads alone
     - -
     - -
     - -
     - -
     - -
     - 2,466,714
   * - run 64, 0f08eed on run 60's folder and build, signoff run with the record judged
     - sign-off run: SIGNOFF PASS, 31 passed, record 18 of 18
     - +0.116 (sign-off)
     - 0
     - +0.014 (fast, sign-off)
     - 0
     - 0 (router), clean (sign-off)
     - 2,466,714
