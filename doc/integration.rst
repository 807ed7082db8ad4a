Lavenham-MCC integration notes
==============================

Lavenham-MCC is hardened as one flat block on IHP SG13G2 and placed between the packet engine on its
west side and the DUC on its east side. The chip feeds it at ten TopMetal2 taps on its center line,
drives its three clocks and three resets, and reaches its registers over AXI4-Lite from the south.

The block is not signed off yet. Every figure below comes from run 10, the first pass to GDS (runs,
First pass to GDS), and its sign-off run (``runs/signoff.csv``). The closing run will replace them, so
each figure sits in a table column or sentence that names run 10.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 10
   * - die, origin at its lower left corner
     - 1,168.8 x 4,090.8 um (LEF ``SIZE``, ``FOREIGN lavenham_mcc 0 0``)
   * - core
     - (10.08, 11.34) to (1,158.72, 4,078.62) um
   * - long side
     - north-south, aspect 3.50
   * - macros
     - twelve RM_IHPSG13_2P_256x32_c2_bm_bist against the east core edge, six south and six north of
       the center band

The outline of the closing run is fixed at RTL freeze at 1,183.2 x 4,141.2 um. Pin and tap positions
then move with it, and the hand-off LEF of that run gives them.

Pins
----

Signal pins are 1.0 um deep and 0.3 um wide, on Metal3 on the west and east edges and on Metal2 on the
south edge. The north edge has no pins. The exact position of every pin is in the pin-order view,
``views/lavenham_mcc_pins.csv``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span in run 10
   * - west
     - s_axis_tdata[31:0], s_axis_tvalid, s_axis_tlast, s_axis_tready, pkt_clk, pkt_rst_n
     - Metal3
     - y 2,049.60 to 2,140.32 um
   * - east
     - duc_data[31:0], duc_valid, core_clk, core_rst_n
     - Metal3
     - y 2,052.12 to 2,137.80 um
   * - south
     - s_axil_* and irq, with axil_clk and axil_rst_n among them
     - Metal2
     - x 429.12 to 740.16 um
   * - south
     - scan_en, scan_in[7:0], scan_out[7:0], test_mode
     - Metal2
     - x 762.72 to 811.68 um

The west and east pins sit on the center band, level with the 50% taps, so the packet engine and the
DUC meet the block near its middle.

Supply taps
-----------

VDD and VSS each have five 20 x 20 um pins on TopMetal2, at x 584.4 um on the die's center line. At each
tap height the VDD pin lies 15 um north of it and the VSS pin 15 um south, on their own 24 um straps,
which run the full width of the block. These ten pins are the block's only supply pins, and the chip
must connect every one of them.

.. list-table::
   :header-rows: 1

   * - Tap
     - VDD pin center, run 10 (um)
     - VSS pin center, run 10 (um)
     - VDD current, run 10 (mA)
     - VSS current, run 10 (mA)
   * - 10%
     - (584.4, 424.08)
     - (584.4, 394.08)
     - 6.51
     - 6.20
   * - 30%
     - (584.4, 1,242.24)
     - (584.4, 1,212.24)
     - 22.00
     - 20.93
   * - 50%
     - (584.4, 2,060.40)
     - (584.4, 2,030.40)
     - 40.67
     - 40.79
   * - 70%
     - (584.4, 2,878.56)
     - (584.4, 2,848.56)
     - 44.07
     - 44.08
   * - 90%
     - (584.4, 3,696.72)
     - (584.4, 3,666.72)
     - 23.44
     - 24.68
   * - all
     -
     -
     - 136.68
     - 136.68

The currents are at 1.25 times the peak workload's power at slow, from the grid report on run 10
(``runs/grid_report_run10.txt``). A TopMetal2 feed 4 um wide carries the busiest tap within 70% of the
LEF's DC limit, so every pin can be fed across its full 20 um with a wide margin.

The block's static drop at 1.25 times peak power is 10.09 mV on VDD and 10.24 mV on VSS (run 10),
against 21.6 mV. The limit is the block's own, measured from these pins. The chip's drop from its
supply to the taps adds to it, so the chip must share its own budget out accordingly.

Layers over the block
---------------------

The chip may route nothing over the block, on any layer. The LEF abstract obstructs Metal1 to
TopMetal2 over the whole outline. In run 10 the block's signals use Metal2 to TopMetal1, and TopMetal2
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
macros. It was read in one OpenROAD session per corner on run 10's routed database, with the sign-off
parasitics and the hand-off SDC, without OCV and without axil_clk's window.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow, min / mean / max (ns), run 10
     - Fast, min / mean / max (ns), run 10
   * - core_clk
     - 8,143 registers
     - 2.393 / 3.080 / 5.188
     - 1.068 / 1.470 / 2.834
   * - core_clk
     - 36 macro clock pins
     - 2.746 / 3.175 / 3.650
     - 1.257 / 1.475 / 1.712
   * - axil_clk
     - 891 registers
     - 2.846 / 2.958 / 3.039
     - 1.200 / 1.253 / 1.290
   * - pkt_clk
     - 1,442 registers
     - 2.092 / 2.553 / 3.532
     - 0.934 / 1.160 / 1.783
   * - pkt_clk
     - 12 macro clock pins
     - 2.561 / 3.076 / 3.716
     - 1.154 / 1.447 / 1.821

Note that core_clk's spread is wide in run 10, because its gated and free branches arrive up to about
1 ns apart. Balancing the tree across its clock gates is the first change of the next pass, so these
delays will move.

Port budgets
------------

The chip must deliver and take the signals with the external delays below. Each budget counts from
the mean arrival of its clock at the block's registers, as the block's SDC states with a reference pin
on each interface. In run 10's sign-off that mean is 2.932 ns for core_clk, 2.431 ns for pkt_clk and
3.117 ns for axil_clk (window included) at slow. Every input is timed with an sg13g2_buf_4 driver and
every output with a 20 fF load. Every data input goes straight to a register near its pin, and every
output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Setup slack at slow, run 10
     - Hold slack at fast, run 10
   * - s_axis_tdata, tvalid, tlast (in)
     - pkt_clk
     - 3.6 ns
     - 2.482 ns (s_axis_tdata[14])
     - 0.126 ns (s_axis_tlast)
   * - s_axis_tready (out)
     - pkt_clk
     - 3.6 ns
     - 2.862 ns
     - 0.308 ns
   * - duc_data, duc_valid (out)
     - core_clk
     - 2.9 ns
     - 2.700 ns (duc_data[31])
     - 0.334 ns (duc_data[18])
   * - s_axil_* (in)
     - axil_clk
     - 7.3 ns
     - 1.168 ns (s_axil_wvalid)
     - 0.057 ns (s_axil_wdata[4])
   * - s_axil_*, irq (out)
     - axil_clk
     - 7.3 ns
     - 3.340 ns (s_axil_rdata[10])
     - 0.080 ns (s_axil_rresp[1])
   * - scan_in, scan_out in function
     - chain clock
     - a quarter of its period
     - 2.255 ns in, 2.472 ns out
     - 0.200 ns in, 0.169 ns out
   * - scan_in, scan_out in shift
     - chain clock at 40 ns
     - 10 ns
     - 25.03 ns in and out
     - 0.200 ns in, 0.169 ns out

Every port path meets its budget in run 10, in both modes and with 5% OCV. The port registers' clocks,
however, arrive up to 0.938 ns (core_clk) and 0.755 ns (pkt_clk) from their mean in run 10, against the
specification's 0.5 ns. The block as a whole does not close in run 10 (setup -1.114 ns at slow and hold
-0.097 ns at fast, on internal paths), so its Liberty models are not final.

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
       discarded up to its tlast. The registers keep their values.
   * - pkt_rst_n
     - 320 ns
     - s_axis_tready falls, every carrier stops and every buffer empties. Afterwards the ingress
       discards every beat up to and including the first one with tlast high. The packet counters clear.
   * - axil_rst_n
     - 582 ns
     - the AXI4-Lite slave drops every ready and valid and forgets a transfer in progress. Every
       register takes its reset value, so every carrier is disabled. A memory test in progress runs to
       its end.

Before a domain enters reset it tells the others, which stop every transfer with it, so no port
accepts a transfer while the logic behind it is in reset. duc_valid and s_axis_tready return only once
both the core and the packet domain are out of reset. At power-up we expect the chip to assert all
three together for at least 582 ns. Software then waits for STATUS.CORE_READY and PKT_READY, writes
TIME, then the per-carrier registers, and ENABLE last. The Lavenham-MCC interface, section Resets, gives
the full behaviour.

Scan and memory test
--------------------

The tester shifts the eight chains at 25 MHz (40 ns) on all three clock pins, with scan_en and
test_mode at 1 and all three resets held high. No chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length in run 10 (flops)
   * - 0 to 4 (scan_in[4:0], scan_out[4:0])
     - core_clk
     - 1,358 each
   * - 5 (scan_in[5], scan_out[5])
     - core_clk
     - 1,353
   * - 6 (scan_in[6], scan_out[6])
     - pkt_clk
     - 1,442
   * - 7 (scan_in[7], scan_out[7])
     - axil_clk
     - 891

The longest chain takes 1,442 shift cycles, 57.7 us at 25 MHz. The chain lengths are those of run 10's
netlist, and a scan shift simulation of that netlist passed 128 bits through every chain. In function
test_mode and scan_en must be 0.

The memory test runs March C- on all twelve macros from software:

1. Write 0 to ENABLE.
2. Write MBIST_CONTROL with START set (and DIAGNOSTIC, to check that the compare can fail). A START
   while a carrier is enabled or a test runs is refused and sets EVENTS.MBIST_REFUSED.
3. The ingress finishes the packet in flight and holds s_axis_tready low for the whole test.
4. Wait for MBIST_STATUS.DONE or EVENTS.MBIST_DONE (an interrupt if IRQ_MASK allows). The test takes
   20,480 core cycles (149 us). MBIST_STATUS.BUSY is 1 meanwhile.
5. Read MBIST_STATUS.FAIL, one bit per macro. Every buffer is empty and the ingress takes packets again.

Power
-----

.. list-table::
   :header-rows: 1

   * - Peak workload at slow, func, run 10
     - mW
   * - total
     - 118.09
   * - internal
     - 81.17
   * - switching
     - 36.83
   * - leakage
     - 0.10
   * - of which clock network
     - 47.95
   * - of which macros
     - 0.34

The peak workload is all six carriers at full rate with full-scale random samples and 100 M samples/s
of ingress. At 1.25 times, as the grid is judged, that is 147.62 mW and 136.7 mA per rail.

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
     - ``make grid_report``, run 10's output in ``runs/grid_report_run10.txt``

Not checked
-----------

- DRC did not check the macro interiors or metal density (run 10 sign-off).
- The drop at a macro is taken at the supply bars of its LEF abstract (3.82 mV on VDD, 3.84 mV on VSS
  at 1.25 times, run 10), so it is an estimate. The macro's own grid inside is not modelled.
- The split of the drop by part of the grid in the grid report is rebuilt from the solver's currents,
  so it is an estimate. The totals are the solver's.
- The macros have slow, typical and fast Liberty in the PDK, so no figure here rests on a typical-only
  SRAM model. The fast figures use the macro's fast view at -55 C beside the cells' at -40 C.
- The insertion delays above carry no OCV.
- Run 10's timing is not closed inside the block (section Port budgets), and its clock slews miss the
  specification's 150 ps at typical on 31 pins.
- The views in ``views/`` come from run 15, the flow after release 1.0, whose timing is not closed either
  (setup -0.761 ns at slow on 6 endpoints). The grid figures above are run 10's. Run 15 drops 7.77 mV at
  1.25 times its 93.90 mW (``runs/grid_report_run15.txt``). The model check passed on the models of run 14
  and of run 15 at slow and fast (291 arcs within 5% or 20 ps each).
