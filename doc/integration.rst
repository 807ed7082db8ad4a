Lavenham-MCC integration notes
==============================

Lavenham-MCC is hardened as one flat block on IHP SG13G2 and placed between the packet engine on its
west side and the DUC on its east side. The chip feeds it at ten TopMetal2 taps on its center line,
drives its three clocks and three resets, and reaches its registers over AXI4-Lite from the south.

Every figure below comes from run 32 (runs, Closure, fourth round). Run 32 continued run 31's build,
``make signoff NUM_THREADS=12`` from a clean clone, from its detailed route with the fourth round's ECO,
and then ran the sign-off command and our own checks. Run 33, ``make signoff NUM_THREADS=12`` from a
clean clone with an empty build folder (release 1.1, commit 318dc09), repeated it with the same figures
and the same final layout. Each figure sits in a table column or sentence that names its run.

The block passes the sign-off command. Run 32's sign-off ended with::

   SIGNOFF PASS lavenham_mcc: 29 passed; not applicable: lock, frozen, levels, faults, record

Of our own checks, the clock report fails on the specification's spread budgets and on one clock-tree
pin over 150 ps at slow (section Clocks); the others pass. ``views/`` holds run 32's views.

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
south edge. The north edge has no pins. The exact position of every pin is in run 32's pin-order view,
which ``make views`` writes to ``build/lavenham_mcc/views/lavenham_mcc_pins.csv`` and ``views/`` holds.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span in run 32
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
     - VDD pin center, run 32 (um)
     - VSS pin center, run 32 (um)
     - VDD current, run 32 (mA)
     - VSS current, run 32 (mA)
   * - 10%
     - (580.8, 421.56)
     - (580.8, 391.56)
     - 5.59
     - 5.38
   * - 30%
     - (580.8, 1,234.68)
     - (580.8, 1,204.68)
     - 15.44
     - 14.85
   * - 50%
     - (580.8, 2,047.80)
     - (580.8, 2,017.80)
     - 33.60
     - 33.52
   * - 70%
     - (580.8, 2,860.92)
     - (580.8, 2,830.92)
     - 34.28
     - 34.04
   * - 90%
     - (580.8, 3,674.04)
     - (580.8, 3,644.04)
     - 19.50
     - 20.62
   * - all
     -
     -
     - 108.40
     - 108.40

The currents are at 1.25 times the peak workload's power at slow, from the grid report on run 32
and its sign-off run (runs/grid_report_run32.txt). A TopMetal2 feed 4 um wide carries the busiest tap within 70% of the
LEF's DC limit, so every pin can be fed across its full 20 um with a wide margin.

The block's static drop at 1.25 times peak power is 8.03 mV on VDD and 8.79 mV on VSS (run 32),
against 21.6 mV. The limit is the block's own, measured from these pins. The chip's drop from its
supply to the taps adds to it, so the chip must share its own budget out accordingly.

Layers over the block
---------------------

The chip may route nothing over the block, on any layer. The LEF abstract obstructs Metal1 to
TopMetal2 over the whole outline. In run 32 the block's signals use Metal2 to TopMetal1, and TopMetal2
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
macros. It comes from the clock report on run 32 (``make clock_report``, mode func), which reads the
routed database with the sign-off parasitics and the block's SDC. Each arrival lies midway between its
early and late value, as the sign-off measures it for the port budgets, and axil_clk's include 0.3 ns,
the middle of its window.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow, min / mean / max (ns), run 32
     - Fast, min / mean / max (ns), run 32
   * - core_clk
     - 8,143 registers
     - 2.344 / 2.699 / 3.164
     - 1.008 / 1.147 / 1.343
   * - core_clk
     - 36 macro clock pins
     - 2.441 / 2.704 / 3.049
     - 1.062 / 1.182 / 1.345
   * - axil_clk
     - 891 registers
     - 2.722 / 2.898 / 2.955
     - 1.356 / 1.426 / 1.452
   * - pkt_clk
     - 1,442 registers
     - 2.215 / 2.459 / 2.703
     - 0.924 / 1.038 / 1.135
   * - pkt_clk
     - 12 macro clock pins
     - 2.321 / 2.451 / 2.612
     - 1.002 / 1.050 / 1.107

Note that core_clk's registers spread over 0.820 ns at slow in run 32, against the clock report's
budget of 0.360 ns. Most of it comes from the branches into the north channels, whose registers arrive
0.17 to 0.35 ns before the mean after the ECO's trim, and from branches that arrive late. pkt_clk
spreads over 0.488 ns against 0.400 ns. The clock report therefore fails on run 32, also on one
clock-tree pin at 0.154 ns against 150 ps at slow (clkbuf_leaf_7_core_clk/A); at fast it passes.
Insertion is 2.699 ns for core_clk, 2.598 ns for axil_clk after its window and 2.459 ns for pkt_clk at
slow, within 3.0 ns. These budgets stay open with these figures (runs, Closure, fourth round).

Port budgets
------------

The chip must deliver and take the signals with the external delays below. Each budget counts from
the mean arrival of its clock at the block's registers, as the block's SDC states with a reference pin
on each interface. In run 32's sign-off that mean is 2.699 ns for core_clk, 2.459 ns for pkt_clk and
2.898 ns for axil_clk (window included) at slow. Every input is timed with an sg13g2_buf_4 driver and
every output with a 20 fF load. Every data input goes straight to a register near its pin, and every
output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Setup slack at slow, run 32
     - Hold slack at fast, run 32
   * - s_axis_tdata, tvalid, tlast (in)
     - pkt_clk
     - 3.6 ns
     - 2.450 ns (s_axis_tvalid)
     - 0.254 ns (s_axis_tdata[0])
   * - s_axis_tready (out)
     - pkt_clk
     - 3.6 ns
     - 3.152 ns
     - 0.270 ns
   * - duc_data, duc_valid (out)
     - core_clk
     - 2.9 ns
     - 3.117 ns (duc_data[15])
     - 0.129 ns (duc_valid)
   * - s_axil_* (in)
     - axil_clk
     - 7.3 ns
     - 1.316 ns (s_axil_wvalid)
     - 0.114 ns (s_axil_wdata[18])
   * - s_axil_*, irq (out)
     - axil_clk
     - 7.3 ns
     - 3.547 ns (s_axil_arready)
     - 0.061 ns (s_axil_wready)
   * - scan_in, scan_out in function
     - chain clock
     - a quarter of its period
     - 3.097 ns in, 2.178 ns out
     - 0.156 ns in, 0.121 ns out
   * - scan_in, scan_out in shift
     - chain clock at 40 ns
     - 10 ns
     - 25.20 ns in, 25.74 ns out
     - 0.156 ns in, 0.121 ns out

We read these slacks by port group in one OpenROAD session per mode and corner (``make port_report``),
on run 32's sign-off database and parasitics with the block's SDC. Where the sign-off names a port path (output setup at
slow, output hold at fast) the two agree.

Every port path meets its budget in run 32, in both modes and with 5% OCV. The port registers' clocks
arrive within 0.332 ns (core_clk), 0.161 ns (axil_clk) and 0.162 ns (pkt_clk) of their mean at slow in
run 32, against the specification's 0.5 ns. Timing inside the block closes as well in run 32 (setup
+0.151 ns at slow and hold +0.030 ns at fast). Its Liberty models in ``views/`` are run 32's.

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
     - Length in run 32 (flops)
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

The longest chain takes 1,442 shift cycles, 57.7 us at 25 MHz. The chain lengths are those of run 32's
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

The peak workload draws 93.66 mW at slow in func (run 32's sign-off power check, on the run
test=workload). Run 32's sign-off reports the total only; the split by kind and by part is not
repeated here.

The peak workload is all six carriers at full rate with full-scale random samples and 100 M samples/s
of ingress. At 1.25 times, as the grid is judged, that is 117.08 mW and 108.4 mA per rail.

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
     - ``make grid_report``, run 32's in ``runs/grid_report_run32.txt``

Not checked
-----------

- DRC did not check the macro interiors or metal density (run 32 sign-off). LVS took the macros as
  black boxes.
- The drop at a macro is taken at the supply bars of its LEF abstract (2.37 mV on VDD, 2.57 mV on VSS
  at 1.25 times, run 32), so it is an estimate. The macro's own grid inside is not modelled.
- The split of the drop by part of the grid in the grid report is rebuilt from the solver's currents,
  so it is an estimate. The totals are the solver's.
- The macros have slow, typical and fast Liberty in the PDK, so no figure here rests on a typical-only
  SRAM model. The fast figures use the macro's fast view at -55 C beside the cells' at -40 C.
- The insertion delays above are midpoints of early and late arrival, so they show no OCV spread.
- Run 32 continued run 31's build from its detailed route instead of starting from an empty build
  folder (runs, Closure, fourth round, Run 32).
- The views in ``views/`` are run 32's, and run 32's sign-off compared them with those it rebuilt
  (rebuilt check passed). The model check passed on them at slow and fast (291 arcs within 5% or 20 ps
  each).
