Lavenham-MCC integration notes
==============================

Lavenham-MCC is hardened as one flat block on IHP SG13G2 and placed between the packet engine on its
west side and the DUC on its east side. The design is at its trial netlist stage and nothing of it is
signed off yet. The figures below are the targets that the block is built to.

Clocks
------

The block takes three clocks at its pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Edge
     - Requirement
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

At every corner, the rising edge of axil_clk must reach its pin between 0 and 0.6 ns after the matching
rising edge of core_clk reaches its pin. The block's SDC applies this window as source latency on
axil_clk, and the paths between the two domains are closed inside the block across it. The window
covers a divider flop in the chip, which we expect to make axil_clk 0.11 ns (fast) to 0.45 ns (slow)
late. A chip clock tree that moves the two edges outside the window reopens the block's timing.

Pins
----

- West edge: s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready, pkt_clk and pkt_rst_n, centered
  on the center band.
- East edge: duc_data, duc_valid, core_clk and core_rst_n, centered on the center band.
- South edge: the AXI4-Lite ports, irq, axil_clk, axil_rst_n, scan_en, test_mode, scan_in and scan_out.
- No pins on the north edge.

The center band lies in the middle of the block's height (section Floorplan of the Lavenham-MCC
specification). The pin order file from the hand-off gives the exact positions.

Port budgets
------------

The chip must deliver and take the signals with these external delays. Every data input goes straight
to a register near its pin, and every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Left inside the block
   * - s_axis_* (packet engine)
     - pkt_clk
     - 3.6 ns
     - 3.6 ns
     - 4.16 ns
   * - duc_* (DUC)
     - core_clk
     -
     - 2.9 ns
     - 4.15 ns
   * - s_axil_*, irq
     - axil_clk
     - 7.3 ns
     - 7.3 ns
     - 6.8 ns

Every input is timed with an sg13g2_buf_4 driver and every output with a 20 fF load. In
shift mode scan_in and scan_out have 10 ns input and output delay against the 40 ns shift clock.

Supply taps
-----------

The block has ten supply pins, five per rail, on TopMetal2 along its north-south center line. The chip
connects each of them. At each tap height the VDD pin lies just north of the VSS pin, and each pin is at
least 20 x 20 um. TopMetal2 inside the block carries power only.

.. list-table::
   :header-rows: 1

   * - Tap
     - Height (share of die height)
     - Height in the present outline
   * - 1
     - 10%
     - 409.1 um
   * - 2
     - 30%
     - 1,227.2 um
   * - 3
     - 50%
     - 2,045.4 um
   * - 4
     - 70%
     - 2,863.6 um
   * - 5
     - 90%
     - 3,681.7 um

The present outline is 1,168.8 x 4,090.8 um, so the center line lies 584.4 um from the west edge. The die size is fixed at RTL freeze from the first routed pass, and the tap positions then move
with it. The tap at 50% will carry the largest current. The block's IR-drop limit of 21.6 mV per rail
at 1.25 times peak power is measured from these taps. The chip's own drop from its supply to the taps
adds to it.

Resets
------

Each domain has its own active-low reset, which may be asserted and released in any order and at any
time, with all clocks running. Each must be held low for at least 40 cycles of its own clock:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - core_rst_n
     - 291 ns
   * - pkt_rst_n
     - 320 ns
   * - axil_rst_n
     - 582 ns

At power-up we expect the chip to assert all three together and hold them for at least 582 ns. After
release, software waits for STATUS.CORE_READY and PKT_READY, writes TIME, then the per-carrier
registers, and ENABLE last. Until TIME has been written after a core reset, every packet is discarded
as late.

After a packet-domain reset the ingress discards every beat up to and including the first beat with
s_axis_tlast high, because a packet may have been cut off. The packet engine can end this at once with a
one-beat packet that has tlast high. What each reset alone does is given in the Lavenham-MCC interface,
section Resets.

Hand-off views
--------------

The block will be handed over with the views below. None has been built yet, and the make targets that
build them are still to be written.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - chip assembly, DRC and LVS
   * - LEF abstract
     - chip floorplan and routing
   * - Liberty timing model
     - chip timing, at slow and fast
   * - netlist
     - chip LVS and gate-level simulation
   * - SPEF
     - chip timing with the block's parasitics
   * - SDC
     - the block's constraints by mode, with the clock window
   * - pin order
     - pin positions on the four edges
   * - grid report
     - current per tap, worst IR drop per rail, worst current density by layer

Status
------

Nothing is signed off. No routed database exists yet, so timing, the clock window, the port budgets, the
grid, IR drop, current density, DRC and LVS have all still to be shown on one. Figures in these notes
are targets or estimates until then.