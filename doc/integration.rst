Lavenham-MCC integration notes
==============================

Lavenham-MCC is hardened as one flat block on IHP SG13G2 and placed between the packet engine on its
west side and the DUC on its east side. The chip feeds it at ten TopMetal2 taps on its center line,
drives its three clocks and three resets, and reaches its registers over AXI4-Lite from the south.

The hand-off is release 1.6, which is revision 2 of the block (Lavenham-MCC specification, section
Revisions). Its views are in ``views/`` and ``build/lavenham_mcc/views/``. In the chip, BUILD.REVISION
reads 2 (BUILD 0x26). The Lavenham-MCC interface, section Register map, lists the behaviours in which
the earlier revisions differ from it.

Every figure below comes from release 1.6 (runs, Release 1.6), apart from the outline of run 21, which
it keeps. Run 60 is ``make signoff RECORD=1`` from a clean clone with an empty build folder, and its
record check wrote the sign-off figures; its views are those in ``views/``. The sign-off figures, the
clock report and our other checks come from its sign-off run, and the port report from its database
with the flow's extraction. Each figure sits in a table column or sentence that names its run.

The block passes the sign-off command (run 60) but is not signed off by the specification's definition,
because our clock report fails on the specification's register spread budgets of core_clk and pkt_clk
(section Clocks). Utilization is 53.48%, within 52 to 54%, every clock-tree pin meets 150 ps, and our
other checks pass.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 21
   * - die, origin at its lower left corner
     - 1,161.6 x 4,065.6 um (LEF ``SIZE``, ``FOREIGN lavenham_mcc 0 0``), 2,420 sites by 1,069 rows
   * - core
     - (10.08, 11.34) to (1,151.52, 4,052.16) um
   * - long side
     - north-south, aspect 3.50
   * - macros
     - twelve RM_IHPSG13_2P_256x32_c2_bm_bist against the east core edge, six south and six north of
       the center band

The outline moved once after RTL freeze, from 1,183.2 x 4,141.2 um to the size above, so that the
closure design fills 53% of the core (Lavenham-MCC specification, section Floorplan). It is fixed from
here on, and so are the pin and tap positions below.

Pins
----

Signal pins are 1.0 um deep and 0.3 um wide, on Metal3 on the west and east edges and on Metal2 on the
south edge. The north edge has no pins. The exact position of every pin is in run 60's pin-order view,
which ``make views`` writes to ``build/lavenham_mcc/views/lavenham_mcc_pins.csv`` and ``views/`` holds.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span in run 60
   * - west
     - s_axis_tdata[31:0], s_axis_tvalid, s_axis_tlast, s_axis_tready, pkt_clk, pkt_rst_n
     - Metal3
     - y 2,036.58 to 2,127.30 um
   * - east
     - duc_data[31:0], duc_valid, core_clk, core_rst_n
     - Metal3
     - y 2,039.10 to 2,124.78 um
   * - south
     - s_axil_* and irq, with axil_clk and axil_rst_n among them
     - Metal2
     - x 425.28 to 736.32 um
   * - south
     - scan_en, scan_in[7:0], scan_out[7:0], test_mode
     - Metal2
     - x 759.36 to 808.32 um

The west and east pins sit on the center band, level with the 50% taps, so the packet engine and the
DUC meet the block near its middle.

Supply taps
-----------

VDD and VSS each have five 20 x 20 um pins on TopMetal2, at x 580.8 um on the die's center line. At each
tap height the VDD pin lies 15 um north of it and the VSS pin 15 um south, on their own 24 um straps,
which run the full width of the block. These ten pins are the block's only supply pins, and the chip
must connect every one of them.

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD pin center, run 60 (um)
     - VSS pin center, run 60 (um)
     - VDD current, run 60 (mA)
     - VSS current, run 60 (mA)
   * - 10%
     - (580.8, 421.56)
     - (580.8, 391.56)
     - 6.12
     - 5.89
   * - 30%
     - (580.8, 1,234.68)
     - (580.8, 1,204.68)
     - 15.15
     - 14.65
   * - 50%
     - (580.8, 2,047.80)
     - (580.8, 2,017.80)
     - 33.89
     - 33.64
   * - 70%
     - (580.8, 2,860.92)
     - (580.8, 2,830.92)
     - 34.47
     - 34.17
   * - 90%
     - (580.8, 3,674.04)
     - (580.8, 3,644.04)
     - 20.40
     - 21.68
   * - all
     -
     -
     - 110.03
     - 110.03

The currents are at 1.25 times the peak workload's power at slow, from the grid report on run 60
and the drop analysis of its sign-off (runs/grid_report_run60.txt). A TopMetal2 feed 4 um wide carries the
busiest tap within 70% of the LEF's DC limit, so every pin can be fed across its full 20 um with a
wide margin.

The block's static drop at 1.25 times peak power is 8.07 mV on VDD and 8.31 mV on VSS (run 60),
against 21.6 mV. The limit is the block's own, measured from these pins. The chip's drop from its
supply to the taps adds to it, so the chip must share its own budget out accordingly.

Layers over the block
---------------------

The chip may route nothing over the block, on any layer. The LEF abstract obstructs Metal1 to
TopMetal2 over the whole outline. In run 60 the block's signals use Metal2 to TopMetal1, and TopMetal2
carries the ten tap straps across the full width. No run has shown a layer that could be
given up.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Relation
   * - core_clk
     - 7.2727 ns (137.5 MHz)
     - east
     - reference
   * - axil_clk
     - 14.5454 ns
     - south
     - core_clk divided by 2 in the chip
   * - pkt_clk
     - 8.0 ns (125 MHz)
     - west
     - asynchronous to both

At every corner the rising edge of axil_clk must reach its pin between 0 and 0.6 ns after the matching
rising edge of core_clk reaches its pin. The chip's divider and its two clock trees must keep this
window. The block's SDC applies it as source latency on axil_clk, and the paths between the two domains
are closed inside the block across it. The Liberty models carry no source latency, so the chip's own
timing must bring the window in.

The insertion delay below runs from each clock pin to the clock pins of the block's registers and
macros. It comes from the clock report on run 60 (``make clock_report``, mode func), which reads the
routed database with the sign-off parasitics and the block's SDC. Each arrival lies midway between its
early and late value, as the sign-off measures it for the port budgets, and axil_clk's include 0.3 ns,
the middle of its window.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow, min / mean / max (ns), run 60
     - Fast, min / mean / max (ns), run 60
   * - core_clk
     - 8,210 registers
     - 2.399 / 2.615 / 2.960
     - 0.994 / 1.094 / 1.262
   * - core_clk
     - 36 macro clock pins
     - 2.473 / 2.659 / 2.836
     - 1.074 / 1.158 / 1.237
   * - axil_clk
     - 945 registers
     - 2.651 / 2.778 / 2.948
     - 1.312 / 1.367 / 1.437
   * - pkt_clk
     - 1,455 registers
     - 2.287 / 2.465 / 2.732
     - 0.980 / 1.045 / 1.139
   * - pkt_clk
     - 12 macro clock pins
     - 2.470 / 2.514 / 2.567
     - 1.059 / 1.083 / 1.105

The register counts include the 60 spare flops. core_clk's registers spread over 0.561 ns at slow and
0.372 ns at typical in run 60, against the clock report's budget of 0.360 ns, mostly because the rate
loop's integrator gates of carriers 0, 2, 4 and 5 arrive 0.28 to 0.34 ns after the mean. pkt_clk
spreads over 0.445 ns at slow against 0.400 ns, carrier 1's slot gates arriving 0.18 and 0.25 ns after
its mean. axil_clk spreads over 0.297 ns at slow, within 0.360 ns. At fast every spread is within its
budget. The spreads stay open with these figures (signoff/pending). Every clock-tree pin, buffers, gates
and clock pins, is within 150 ps in both modes: at worst 0.134 ns at slow, 0.095 ns at typical and
0.075 ns at fast (runs/clock_report_run60.txt). Insertion is 2.615 ns for core_clk, 2.478 ns for
axil_clk after its window and 2.465 ns for pkt_clk at slow, within 3.0 ns.

Port budgets
------------

The chip must deliver and take the signals with the external delays below. Each budget counts from
the mean arrival of its clock at the block's registers, as the block's SDC states with a reference pin
on each interface. In run 60 that mean is 2.615 ns for core_clk, 2.465 ns for pkt_clk and
2.778 ns for axil_clk (window included) at slow. Every input is timed with an sg13g2_buf_4 driver and
every output with a 20 fF load. Every data input goes straight to a register near its pin, and every
output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Setup slack at slow, run 60
     - Hold slack at fast, run 60
   * - s_axis_tdata, tvalid, tlast (in)
     - pkt_clk
     - 3.6 ns
     - 2.513 ns (s_axis_tdata[18])
     - 0.240 ns (s_axis_tdata[0])
   * - s_axis_tready (out)
     - pkt_clk
     - 3.6 ns
     - 3.573 ns
     - 0.153 ns
   * - duc_data, duc_valid (out)
     - core_clk
     - 2.9 ns
     - 2.793 ns (duc_data[3])
     - 0.167 ns (duc_valid)
   * - s_axil_* (in)
     - axil_clk
     - 7.3 ns
     - 1.277 ns (s_axil_wvalid)
     - 0.053 ns (s_axil_wdata[9])
   * - s_axil_*, irq (out)
     - axil_clk
     - 7.3 ns
     - 3.655 ns (s_axil_arready)
     - 0.082 ns (irq)
   * - scan_in, scan_out in function
     - chain clock
     - a quarter of its period
     - 2.921 ns in, 2.134 ns out
     - 0.099 ns in, 0.128 ns out
   * - scan_in, scan_out in shift
     - chain clock at 40 ns
     - 10 ns
     - 25.12 ns in, 25.66 ns out
     - 0.099 ns in, 0.128 ns out

We read these slacks by port group in one OpenROAD session per mode and corner (``make port_report``),
on run 60's database and the flow's own extraction of it with the block's SDC. Where the sign-off of
run 60 names a port path (output setup at slow, output hold at fast) the two agree.

Every port path meets its budget in run 60, in both modes and with 5% OCV. The port registers' clocks
arrive within 0.070 ns (core_clk), 0.122 ns (axil_clk) and 0.178 ns (pkt_clk) of their mean at slow in run 60,
against the specification's 0.5 ns. Timing inside the block closes as well (setup +0.116 ns at slow and
hold +0.014 ns at fast, run 60). Its Liberty models in ``views/`` are run 60's.

Resets
------

Each domain has its own active-low reset, which may be asserted and released in any order and at any
time, with all clocks running. Each reset input must stay low for at least 40 cycles of its own clock:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does at the ports
   * - core_rst_n
     - 291 ns
     - duc_valid falls and stays low. The time counter clears, every carrier stops and every buffer
       empties. s_axis_tready is low until the core is out of reset, and a packet that the reset cuts is
       discarded up to its tlast. The registers keep their values, except TIME, STATUS, MBIST_STATUS,
       TRIM and STATE, which follow the core.
   * - pkt_rst_n
     - 320 ns
     - s_axis_tready falls, every carrier stops and every buffer empties. Afterwards the ingress
       discards every beat up to and including the first one with tlast high. The packet counters clear.
   * - axil_rst_n
     - 582 ns
     - the AXI4-Lite slave drops every ready and valid and forgets a transfer in progress. The
       registers take their reset values, so every carrier is disabled, but the time counter, the packet
       counters and MBIST_STATUS carry on. A memory test in progress runs to its end.

Before a domain enters reset it tells the others (the control domain tells the core alone), which stop
every transfer with it, so no port accepts a transfer while the logic behind it is in reset.
s_axis_tready returns only once both the core and the packet domain are out of reset. After a core
reset duc_valid starts once the packet domain is out of reset as well, and a packet reset alone does
not stop it. At power-up we expect the chip to assert all three together for at least 582 ns.
Software then waits for STATUS.CORE_READY and PKT_READY, writes TIME, then the per-carrier registers,
and ENABLE last. The Lavenham-MCC interface, section Resets, gives the full behaviour.

Software can flush a carrier by writing its ENABLE bit to 0 and back to 1. The 0 must stay in ENABLE
for at least one rotation (six core cycles, N_CARRIERS above six), so that a visit of the carrier
sees it. That visit stops the carrier and discards the playing packet and every packet that has
arrived in full, and none of them plays after the second write. Their buffer space is back within
four rotations (175 ns). A packet that is still arriving plays if the carrier is enabled once it has
arrived, and one whose beat 0 comes while the ingress sees the 0 is dropped and counted in DROPPED
(Lavenham-MCC interface, section Configuration and timing of changes).

Scan and memory test
--------------------

The tester shifts the eight chains at 25 MHz (40 ns) on all three clock pins, with scan_en and
test_mode at 1 and all three resets held high. No chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length in run 60 (flops)
   * - 0 to 4 (scan_in[4:0], scan_out[4:0])
     - core_clk
     - 1,369 each
   * - 5 (scan_in[5], scan_out[5])
     - core_clk
     - 1,365
   * - 6 (scan_in[6], scan_out[6])
     - pkt_clk
     - 1,455
   * - 7 (scan_in[7], scan_out[7])
     - axil_clk
     - 945

The longest chain takes 1,455 shift cycles, 58.2 us at 25 MHz. The chains include the 60 spare flops. The
chain lengths are those of run 60's netlist, and a scan shift simulation of that netlist passed 128 bits
through every chain. In function
test_mode and scan_en must be 0.

The memory test runs March C- on all twelve macros from software:

1. Write 0 to ENABLE. A carrier that is enabled again during the test plays nothing until the test
   has ended.
2. Once STATUS.CORE_READY reads 1, write MBIST_CONTROL with START set (and DIAGNOSTIC, to check that
   the compare can fail). A START while the core is in reset may be lost without an event. A START
   while a carrier is enabled or a test runs is refused and sets EVENTS.MBIST_REFUSED.
3. The ingress discards the packet in flight up to its tlast, counts it in DROPPED and sets
   EVENTS.DROPPED, and then holds s_axis_tready low for the whole test. Packets that arrived in full
   before are discarded unplayed.
4. Wait for MBIST_STATUS.DONE or EVENTS.MBIST_DONE (an interrupt if IRQ_MASK allows). The test takes
   20,480 core cycles (149 us). MBIST_STATUS.BUSY is 1 meanwhile. A core reset clears BUSY, DONE
   and FAIL and ends the test without DONE, so the test must then be started again. A control reset
   leaves the test and MBIST_STATUS as they are.
5. Read MBIST_STATUS.FAIL, one bit per macro. Every buffer is empty and the ingress takes packets again.

Power
-----

The peak workload draws 95.06 mW at slow in func (run 60's sign-off power check, on the run
test=workload), of which the clock network takes 22.97 mW. The split by kind and by part is not
repeated here.

The peak workload is all six carriers at full rate with full-scale random samples and 100 M samples/s
of ingress. At 1.25 times, as the grid is judged, that is 118.83 mW and 110.0 mA per rail.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - GDS (top cell lavenham_mcc), netlists without fill, with fill and with supplies, SPEF of slow,
       typ and fast
     - ``make views`` writes them to ``build/lavenham_mcc/views/``. None of them is committed
   * - LEF abstract, obstructed from Metal1 to TopMetal2 over the whole block except a window round
       each signal pin and tap
     - ``views/lavenham_mcc.lef``
   * - Liberty timing models, slow, typ and fast
     - ``views/lavenham_mcc_{slow,typ,fast}.lib``
   * - SDC of each mode, with the clock window
     - ``views/lavenham_mcc_func.sdc``, ``views/lavenham_mcc_shift.sdc``
   * - pin order
     - ``views/lavenham_mcc_pins.csv``
   * - grid report
     - ``make grid_report`` after a sign-off run; run 60's in runs/grid_report_run60.txt

Revision 1's views are at commit 2cf75df.

Not checked
-----------

- DRC did not check the macro interiors or metal density (run 60 sign-off). LVS took the macros as
  black boxes.
- The drop at a macro is taken at the supply bars of its LEF abstract (2.44 mV on VDD, 2.65 mV on VSS
  at 1.25 times, run 60), so it is an estimate. The macro's own grid inside is not modelled.
- The split of the drop by part of the grid in the grid report is rebuilt from the solver's currents,
  so it is an estimate. The totals are the solver's.
- The macros have slow, typical and fast Liberty in the PDK, so no figure here rests on a typical-only
  SRAM model. The fast figures use the macro's fast view at -55 C beside the cells' at -40 C.
- The insertion delays above are midpoints of early and late arrival, so they show no OCV spread.
- The port report ran on run 60's database with the flow's extraction, not the sign-off's; where
  both name a port path they agree.
- The views in ``views/`` are run 60's, and run 60's sign-off compared them with those it rebuilt.
