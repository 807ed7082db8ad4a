Trial placement at 137.5 MHz
============================

The full RTL was placed on the floorplan of the specification from its first synthesis on, at the
slow corner with scan flops, clock gates, 5% OCV and 3% setup uncertainty, with ideal clocks. The aim
was a worst setup slack of -0.36 ns or better (5% of the period) before the clock tree.

The first runs used the trial die of 1,075.2 x 3,763.2 um. They placed the design at 59% utilization,
with the long paths in the rotator's multipliers. Placement was legal from the start, with no slew,
capacitance or fanout violation left and both supplies connected.

The die then grew to 1,168.8 x 4,090.8 um (core 4.672 mm2), sized so that the routed cells plus
macros fill about 53% of the core once the trees and hold repair are in (section Floorplan of the
Lavenham-MCC flow notes). Placement dropped to 50%.

The fix for a one-sample start at step 1.0 (commit 7d92c69) put the second waiting descriptor's
tau - T compare in front of the scheduler's decisions, and placement fell to -0.569 ns::

    loop_error[31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)              6.691    7.260   -0.569 (VIOLATED)
    u_scheduler.step_second_early$_DFF_PN0_/D (sg13g2_sdfrbpq_1) 6.714  7.251   -0.537 (VIOLATED)

Yosys had merged the two precomputed high halves of each difference into one adder behind the borrow
select, so the compare was a serial 32-bit chain. Commit 0d96852 picks the follow timestamp a stage
earlier and selects the high half by gates. The CI run of commit e169851 then gave::

    [INFO GPL-1014] Final placement area: 1465867.77 (+3.00%)
    Design area 2334264 um^2 50% utilization.
    worst slack max -0.098
    tns max -0.098

The remaining path runs from a context clock-gate enable register to ``u_context.step_word[25]``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Die (um)
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - 0ba2786, first synthesis
     - 1,075.2 x 3,763.2
     - -1.330
     - -2.482
     - 59%
   * - working tree between 4b4e40a and 806ac09
     - 1,075.2 x 3,763.2
     - -0.293
     - -1.927
     - 59%
   * - 5fb9a5d
     - 1,168.8 x 4,090.8
     - -0.136
     - -0.477
     - 49%
   * - 7d92c69
     - 1,168.8 x 4,090.8
     - -0.569
     - -7.006
     - 50%
   * - e169851
     - 1,168.8 x 4,090.8
     - -0.098
     - -0.098
     - 50%

The floorplan check passed on the last run: aspect 3.5000, macros flush east in MX and R0, pins on
their edges, the ten supply pins on TopMetal2, band densities of 18 to 42%, and eight chains over all
10,381 scan flops, six on core_clk, one on pkt_clk and one on axil_clk. The ideal-clock slack leaves
out the tree, which the first pass to GDS measures.
