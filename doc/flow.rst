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
serves every stage. Placement lifts its case analysis on ``scan_en`` and ``test_mode``, so that repair also covers
the shift and test paths.

A stage depends on MD5 sums of its inputs (``build/lavenham_mcc/hashes/``), which are rewritten only when the
content changes. Touching a file reruns nothing, and a netlist that synthesizes to the same text does not rerun
the floorplan. ``NUM_THREADS`` (default 8) is passed to every OpenROAD run. Yosys runs on one thread. Each stage
leaves its log in ``logs/`` and its wall time in ``reports/stage_times.txt``.

``make check_floorplan`` holds the placed database and the flow settings to the floorplan and scan targets.
``make check_floorplan_bad`` runs the same script on ``tests/flow/square_die.def`` and passes only if the script
rejects it for its aspect ratio and a pin on the wrong edge.

Scan
----

The floorplan stage replaces every flop with its scan twin before the grid exists. Placement stitches eight chains
after global placement by its own script (``flow/lib/scan_chains.tcl``), not by ``execute_dft_plan``. Chains are
shared among the three clock domains by flop count, so no chain crosses a domain, and each runs as a snake over
40 um bands. A synchronizer's second stage always follows its first stage, so no chain ends on a first stage and a
first stage drives nothing but its second.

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
- Repair after stitching needs no fresh parasitics estimate before ``buffer_ports``. An estimate taken before the
  chains are stitched leaves the estimator inconsistent (EST-0104).
