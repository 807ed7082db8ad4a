Release 1.3
===========

Release 1.3 is revision 1 of the block: BUILD gains a field [7:4] REVISION that reads 1, and WINDOW
resets to 0xC0 instead of 0x40 (specification at commit 2cf75df, section Revision 1). It is a metal-only change on
release 1.2's final database. Three spare gates are taken and 11 nets are routed again on Metal1 to
Metal3, with every other wire of release 1.2 held.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - 41
     - clean clone of 03f3dd9 (release 1.2's flow with the lock copy of revision 1's limits), empty
       build folder, ``make views NUM_THREADS=12``
     - final DEF equal to run 40's byte for byte (``cmp``; md5 bec3385e)
   * - 42
     - revision 1 on run 40's final database (working tree), sign-off with ``--record``
     - stopped after routing failed: 3 Metal2 spacings between new wires and the patches of held nets
   * - 43
     - release 1.2's bench on revision 1's RTL (scratch copy, ``--only bench``)
     - fail, 4 of 12 runs (verification, section Revision 1)
   * - 44
     - revision 1's bench on release 1.2's RTL (scratch copy, ``--only bench``)
     - fail, 5 of 12 runs
   * - 45
     - revision 1 with the patches held, on run 40's final database, ``signoff run
       signoff/lavenham_mcc_rev1.toml --record``
     - SIGNOFF PASS lavenham_mcc_rev1: 31 passed; not applicable: levels, faults, record (16 figures
       written to runs/signoff.csv)
   * - 46
     - clean clone of the release, run 41's build folder, ``make signoff NUM_THREADS=12``
     - ``SIGNOFF PASS lavenham_mcc``: 31 passed; ``SIGNOFF PASS lavenham_mcc_rev1``: 32 passed (record
       judged); final DEFs equal run 40's and run 45's; project checks pass but the clock report on both
       levels

Route of the changed nets
-------------------------

The first route (run 42) held every unchanged net as special wiring built from OpenROAD's wire path
iterator. That iterator leaves out the router's patches (RECT in the DEF), so the held nets lost their
121,433 patches, and the router drew three new Metal2 segments within spacing of a patch. Its own check
saw no violation, since the patches were not there, while the sign-off's router check read the spliced
layout::

  Metal Spacing/Metal2: _18095_ and _18096_ at 432.480 84.605 um
  Metal Spacing/Metal2: bus_read_address[9] and rev1_read_data_4 at 438.240 75.808 um
  Metal Spacing/Metal2: cfg_window[7] and net34300 at 226.560 553.745 um

The route session now reads the patches from the DEF's text and holds them too. Run 45's route took
the same 11 nets with 0 violations at the router and passed the sign-off's routing and DRC checks. The
final database read from the DEF also lacked Liberty's sequential flags on its masters, which the
unit map uses to find registers, so the load session reads Liberty ahead of the LEFs.

ECO log (run 45)::

  rev1: 319 nets depend on the read address alone
  rev1: takes spare_1_a21o (sg13g2_a21o_1) at 47.9 um from its loads
  rev1: tap net25198 not taken: wired on Metal2 Metal3 Metal4 Metal5 Metal1
  rev1: tap net25197 not taken: wired on Metal2 Metal5 Metal3 Metal4 Metal1
  rev1: tap net35292 not taken: wired on Metal4 Metal5 Metal2 TopMetal1 Metal1 Metal3
  rev1: page decode _18096_, low address decode _18387_, read value net23530
  rev1: takes spare_8_inv_0 (sg13g2_inv_1) at 118.4 um from its loads
  rev1: takes spare_9_inv_0 (sg13g2_inv_1) at 128.8 um from its loads
  rev1: WINDOW bit 7 register cfg_window[7]$_DFFE_PN0P_ stored inverted, 3 loads on cfg_window[7]
  rev1: 11 nets changed: _02471_ _18096_ _18387_ {cfg_window[7]} net23530 rev1_cfg_window_7_inverse
        rev1_cfg_window_7_next_inverse rev1_read_data_4 spare_1_tielo_1_net spare_8_tielo_0_net spare_9_tielo_0_net
  rev1: 73212 nets held as special wiring, 1121801 shapes, 121433 of them patches
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  splice: 11 nets take the ECO route's wiring

The second inverter is spare_9_inv_0, 128.8 um away, and not spare_8_inv_1 (about 140 um), by the
nearest-spare rule. The route takes 1,251 um of wire: 35 um on Metal1, 573 um on Metal2 and 643 um on Metal3 (run 45).

.. image:: release_1.3_eco.png

The picture shows the changed nets (red) and the taken spares over the south spine and band. The unit
map of revision 1 (rev1_units.png) marks the groups that revision 1 uses.

Sign-off
--------

Run 45 ran in a working copy whose ``build/lavenham_mcc`` held run 40's final database, DEF, netlist,
GDS and parasitics, with ``make rev1_rtl rev1 rev1_handoff NUM_THREADS=4`` and then ``signoff run
signoff/lavenham_mcc_rev1.toml --record``::

  SIGNOFF PASS lavenham_mcc_rev1: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 40)
     - Revision 1 (run 45)
   * - setup slack, slow
     - +0.1035 ns
     - +0.1035 ns (goal at least 0.084 ns)
   * - hold slack, fast
     - +0.0045 ns
     - +0.0045 ns
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - nets rerouted
     - -
     - 11 (goal at most 60)
   * - frozen layers Via3 to TopMetal2, base layers, placement, pins, pin order, outline, ports, clock tree
     - -
     - 0 changes each
   * - synthesized cells
     - 48,229
     - 48,218
   * - equivalence with the synthesis of its own RTL
     - pass
     - pass (10,591 registers, 76 outputs, 3,696 macro inputs)
   * - router violations, DRC, LVS, antennas
     - 0, pass, pass, pass
     - 0, pass, pass, pass
   * - wire length
     - 5.2326 million um
     - 5.2336 million um, 35 um of it on Metal1
   * - power at the workload
     - 94.333 mW
     - 94.334 mW
   * - IR drop at 1.25 x peak
     - 8.94 mV
     - 8.94 mV
   * - coverage, lines and branches
     - 98.4%, 97.2%
     - 98.4%, 97.2%
   * - mutants caught
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20 (1 proved equivalent, 3 set aside)
   * - committed views (LEF, Liberty) against the build
     - equal
     - equal (views/rev1/)

The slacks of the changed paths are in the specification at commit 2cf75df, section Slack of the
changed paths: the
a21o and the inverters cost 0.26 to 0.49 ns of setup on paths with 2 ns or more, and the block's worst
paths are release 1.2's.

Run 46, from a clean clone
--------------------------

Run 46 cloned 5ee7683 into an empty folder beside a copy of the locked limits and took run 41's build
folder, whose stages make found up to date by content, so it rebuilt only release 1.2's views. ``make
signoff NUM_THREADS=12`` then signed off release 1.2, ran its project checks, built revision 1 from
its patches and release 1.2's final database, and signed it off::

  SIGNOFF PASS lavenham_mcc: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS lavenham_mcc_rev1: 32 passed; not applicable: levels, faults

Revision 1's record check judged run 45's figures. Its final DEF equals run 45's, and release 1.2's
equals run 40's (``cmp``). Revision 1's project checks: scan shift through all eight chains, four-state
on the patched RTL, utilization 53.87%, grid report and both model checks pass. The clock report fails
on the register spreads exactly as release 1.2's does (core_clk 0.780 ns at slow and 0.509 ns at
typical, pkt_clk 0.578 ns at slow, against 0.36 and 0.40 ns), with no clock-tree pin over 150 ps
(worst 0.148 ns), so ``make signoff`` exits with an error on both levels' clock report only.

Frozen layers
-------------

The sign-off command's ``[frozen] layers`` names the layers that must not change, and it fails on any
change to one of them. Listed as Metal1, Via1, Metal2, Via2 and Metal3, as the change's own mask set,
the check failed on the very wires of the change (first attempt on run 42's layout: 7 to 11 changes on
each of those layers). The table therefore names every layer above Metal3 (Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2, TopMetal2), which must not change, and base_layers holds the cells, fill
and every mask below Metal1. Run 45 passed it with no change on those layers.

Not checked
-----------

- The views of the two revisions carry the same cell name and no revision marker; the folders name the
  revision (specification, section Sign-off).
- The ECO route's violation and unrouted-net checks were not seen to fail on a bad input; the splice's
  layer check was (``make splice_bad_rev1``).
- Revision 1's sign-off ran on run 40's base database in a working copy (run 45) and from a clean clone
  on run 41's (run 46); the two base databases are the same by their DEFs.
- The landed commit differs from run 46's (5ee7683) in documents and in one comment of
  eco/rev1/route.tcl; no run covers that comment change.
