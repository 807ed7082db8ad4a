Lavenham-MCC flow
=================

The block is built by our own Tcl flow, driven by make from the repository's root. Yosys synthesizes with the
kit's slow Liberty, OpenROAD floorplans, builds the grid and places, and each stage reads the database that the
previous one wrote under ``build/lavenham_mcc/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
   * - ``synth``
     - ``flow/lib/synth.tcl``
     - ``rtl/files.f``
     - ``1_synth.v``
   * - ``floorplan``
     - ``flow/lib/floorplan.tcl``, ``flow/lib/pdn.tcl``
     - ``1_synth.v``
     - ``2_1_floorplan.odb``, ``2_floorplan.odb``
   * - ``place``
     - ``flow/lib/place.tcl``
     - ``2_floorplan.odb``
     - ``3_1_global.odb``, ``3_place.odb``, ``reports/3_place.png``
   * - ``cts``, ``route``, ``finish``
     - ``flow/lib/cts.tcl``, ``route.tcl``, ``finish.tcl``
     - the previous stage
     - not written yet, so these targets stop with an error

The block's own settings are in ``flow/lavenham_mcc/setup.tcl``, grouped by stage. Its floorplan, clock tree
settings and ECO steps are in ``floorplan.tcl``, ``clock.tcl`` and ``eco.tcl`` beside it. The functional SDC
serves every stage. A stage fails when a constraint matches nothing or ``check_setup`` reports anything, for
example an unconstrained endpoint, and placement fails on an unconnected supply (``check_power_grid``).

A stage depends on MD5 sums of its inputs (``build/lavenham_mcc/hashes/``), which are rewritten only when the
content changes. Touching a file reruns nothing, and a netlist that synthesizes to the same text does not rerun
the floorplan. ``NUM_THREADS`` (default 8) is passed to every OpenROAD run. Yosys runs on one thread. Each stage
leaves its log in ``logs/`` and its wall time in ``reports/stage_times.txt``.

``make check_floorplan`` holds the placed database and the flow settings to the floorplan and scan targets.
``make check_floorplan_bad`` runs the same script on ``tests/flow/square_die.def`` and passes only if the script
rejects it for its aspect ratio and a pin on the wrong edge.

Floorplan
---------

The floorplan script places the twelve macros by their instance names and checks from the LEF that their signal
pins lie on the bottom edge. Rows stop 2 um beside each macro and 4 um from its top and bottom edges. The channels
between the macros of a pair keep their rows, because the channel registers must sit next to the pins. A global
route of the placed design with the layer adjustments of ``setup.tcl`` (a trial outside the flow) had no overflow
anywhere, so the channel mouths need no soft blockages.

Scan
----

The floorplan stage replaces every flop with its scan twin before the grid exists. Placement stitches eight chains
after global placement by its own script (``flow/lib/scan_chains.tcl``), not by ``execute_dft_plan``. Chains are
shared among the three clock domains by flop count, so no chain crosses a domain, and each runs as a snake over
40 um bands. A synchronizer's second stage always follows its first stage, so no chain ends on a first stage and a
first stage drives nothing but its second.

Power grid sizing
-----------------

The drop budget is 17.28 mV per rail at peak power. Peak power is not measured yet, so the grid was sized for an
assumed 100 mW at slow (93 mA, 23 nA/um2 on average), with twice that density in the center band. These are
estimates from hand formulas, not an IR analysis.

.. list-table::
   :header-rows: 1

   * - Part
     - Geometry
     - Estimated drop
   * - TopMetal2 tap straps
     - 24 um wide, full width, center tap carrying 30% of the current
     - 2.3 mV
   * - TopMetal1 columns
     - 6 um wide, one VDD and one VSS every 109.44 um, 376 um to the midpoint between taps
     - 1.3 mV
   * - Metal1 follow-pins
     - 0.44 um wide, via stacks at each column
     - 0.1 mV
   * - Via stacks Metal1 to TopMetal1
     - at each column crossing
     - about 0.2 mV

The total of about 4 mV leaves room for hot spots and for a power figure above the assumption. A column carries
about 2 mA, against 63 mA at 70% of the TopMetal1 DC limit. The macros' Metal5 straps are 4 um wide at a 34 um
pitch, four pairs over each macro.

Closing notes
-------------

These kit and tool behaviours shaped the scripts.

- The platform's grid has a ring, and ihp-sg13g2's rings want a core of 100 um or more, 20 um inside the die. Our
  grid has no ring. TopMetal2 tap straps and TopMetal1 columns run to the die edge instead.
- ``scan_replace`` crashes once the power grid is built, so it runs in the floorplan stage.
- ``execute_dft_plan`` made twelve chains for eight scan ports on a test netlist, adding ports, so we stitch our
  own chains.
- The platform's tracks miss the cells' grid. We make tracks at 0.48 um across and 0.42 um up on Metal1 to Metal5.
- pdngen adds pins where straps meet the die edge. The grid script removes them and draws the ten tap pins.
- The SRAM's supply pins (VDD!, VDDARRAY! and VSS!) are upright Metal4 bars and the stock grid does not reach
  them. Metal5 straps of a macro grid cross them.
- Liberty allows a fanout of 8 on every net, clocks included, which the clock tree settings follow.
- ABC's delay script buffers heavily (about half the synthesized cells). The floorplan stage removes those
  buffers, and cell counts are given without them.
- Timing-driven global placement runs on IHP with scan flops in the netlist.
- ``repair_design`` and ``buffer_ports`` skip nets under case analysis, which left ``scan_en`` driving every flop
  with a 70 ns slew. Placement releases ``scan_en`` and ``test_mode`` while it buffers ports and repairs, and holds
  them at 0 again for timing. Timing them free against the functional clocks instead reads as false crossings.
- A parasitics estimate taken before the chains are stitched leaves the estimator inconsistent, and
  ``buffer_ports`` then stops with EST-0104. Placement takes none between global placement and stitching.
- A generated clock's source latency replaces the latency measured from its master, so the window of axil_clk
  would be lost. axil_clk is declared on its port with core_clk's phase instead.
