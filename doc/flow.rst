Lavenham-MCC flow
=================

The block is built by our own Tcl flow, driven by make from the repository's root. Yosys synthesizes with the
kit's slow Liberty, OpenROAD floorplans, builds the grid, places, builds the clock trees and routes, and KLayout
writes the GDS. Each stage reads the database that the previous one wrote under ``build/lavenham_mcc/``.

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
     - ``flow/lib/place.tcl``, ``flow/lavenham_mcc/spares.tcl``
     - ``2_floorplan.odb``
     - ``3_1_global.odb``, ``3_place.odb``, ``reports/3_place.png``
   * - ``cts``
     - ``flow/lib/cts.tcl``, ``flow/lib/cts_shift.tcl``, ``flow/lavenham_mcc/clock.tcl``,
       ``flow/lavenham_mcc/trunk.tcl``, ``flow/lib/clock_repair.tcl``
     - ``3_place.odb``
     - ``4_1_cts.odb`` (func repair), ``4_cts.odb`` (shift hold repair)
   * - ``grt``
     - ``flow/lib/route.tcl``, ``flow/lib/mouth.tcl``, ``flow/lib/clock_repair.tcl``
     - ``4_cts.odb``
     - ``5_1_grt.odb``
   * - ``route``
     - ``flow/lib/detail_route.tcl``, ``flow/lib/extract.tcl``
     - ``5_1_grt.odb``
     - ``5_route.odb``, ``5_route_*.spef``
   * - ``eco``
     - ``flow/lib/eco_tree.tcl``, ``flow/lib/clock_tree.tcl``, ``flow/lib/clock_repair.tcl`` (clock tree
       rounds); ``flow/lib/eco_repair.tcl``, ``flow/lib/eco_route.tcl``, ``flow/lib/eco_select.tcl``,
       ``flow/lib/eco_close.tcl``, ``flow/lib/eco_slew.tcl``, ``flow/lib/eco_state.tcl``, ``flow/lib/mouth.tcl``
     - ``5_route.odb``, ``5_route_*.spef``
     - ``5_3_tree.odb`` (clock tree rounds), ``5_4_eco.odb``, ``5_4_eco_*.spef``
   * - ``finish`` (also ``gds``)
     - ``flow/lib/finish.tcl``, ``flow/lib/extract.tcl``, ``flow/lib/gds.py``
     - ``5_4_eco.odb``
     - ``6_final.odb``, ``.def``, ``.v``, ``.gds``, ``6_final_*.spef``
   * - ``views`` (``lef``, ``lib``, ``spef``, ``sdc``, ``netlist``)
     - ``flow/lib/handoff.tcl``
     - ``6_final.odb``, ``6_final_*.spef``
     - ``views/``
   * - ``signoff``
     - the sign-off command, then the targets in ``SIGNOFF_CHECKS``; with ``RECORD=1`` the command writes
       its figures to ``runs/signoff.csv`` instead of judging them against it
     - everything above
     - ``build/signoff/lavenham_mcc/``

The block's own settings are in ``flow/lavenham_mcc/setup.tcl``, grouped by stage. Its floorplan, clock tree,
trunk and spare cell settings are in ``floorplan.tcl``, ``clock.tcl``, ``trunk.tcl`` and ``spares.tcl`` beside it.
The functional SDC serves every stage. A stage fails when a constraint matches nothing or ``check_setup`` reports
anything, for
example an unconstrained endpoint, and placement fails on an unconnected supply (``check_power_grid``).

A stage depends on MD5 sums of its inputs (``build/lavenham_mcc/hashes/``), which are rewritten only when the
content changes. Touching a file reruns nothing, and a netlist that synthesizes to the same text does not rerun
the floorplan. ``NUM_THREADS`` (default 8) is passed to every OpenROAD run. Yosys runs on one thread. Each stage
leaves its log in ``logs/`` and its wall time in ``reports/stage_times.txt``.

``make check_floorplan`` holds the placed database and the flow settings to the floorplan and scan targets,
requires every channel cell to lie in its own carrier's channel or the spine beside its pair, and requires every
planned spare group to be complete, tied and in its region. ``make check_floorplan_bad`` runs the same script on
``tests/flow/square_die.def``, which it must reject for its aspect ratio and a pin on the wrong edge, on a copy of
the placed design in which one of carrier 1's channel registers is moved into carrier 0's channel, and on a copy
without the east spare group of channel 4.

Floorplan
---------

The die is 1,161.60 x 4,065.60 um (exactly 3.5:1, 2,420 sites by 1,069 rows) with a core of 1,141.44 x
4,040.82 um (4.612 mm2). Release 1.0's design (run 14) took 2,443,273 um2 of standard cells and macros, which fill
53% of this core. The outline of the RTL freeze (2,465 sites by 1,089 rows) had been sized from the first pass,
whose tree and hold repair were larger, and the specification's Floorplan section says why it moved once. The
width is a whole number of sites chosen so that a fifth of the height, the tap pitch, falls on the 5 nm grid.
``make check_floorplan`` holds the placed design to at most 54% and a routed one to 52 to 54%.

The floorplan script places the twelve macros by their instance names and checks from the LEF that their signal
pins lie on the bottom edge. Rows stop 2 um beside each macro and 4 um from its top and bottom edges. The channels
between the macros of a pair keep their rows, because the channel registers must sit next to the pins.

After global placement, placement moves every channel cell that lies outside its own pair's span back into it, into
its own channel where it lies east of the spine, and repeats this after legalization. It also moves each register
that a signal port reaches through buffers alone in front of its pin, 15 um inside the core, because timing-driven
placement had pulled some of them 400 to 600 um inward. Placement's repair runs without a maximum wire length:
with one of 500 um its 3,489 repeaters were legalized into the channel mouths and global routing overflowed there
(runs, Closure on the frozen outline). The SDC's limit of 0.70 ns on data transitions makes it buffer the long nets
along the spine instead.

Timing-driven global placement keeps the buffers of its own repair, and only registers keep their names. An unnamed
cell in a channel or gap whose loads, through other unnamed logic, are all one carrier's channel cells or macros
goes back with the channel cells, because buffers and logic made while carrier 5's registers sat in carrier 4's
channel stayed there once the registers were returned (runs 21 and 28).

The BIST controller's named cells (registers, clock gate and synchronizer) are fenced into an exclusive region of
80 x 60 um in the center band, just west of the channel mouths and half-way between the stacks. The region is
found from the macro rows (``scripts/floorplan_regions.tcl``). Other cells of other units that the placer puts into
a channel or gap draw wires round the macros that no estimate sees. Moving them all to the spine beside the mouths
(runs 17 to 20) crowded the mouths until global routing overflowed, so the flow leaves the rest where the placer
puts them, and mouth repeaters drive their nets into the channels (section Routing).

Every register without a reset holds its RESET_B high through a tie cell, and the floorplan stage gives each tied
input a tie cell of its own (``repair_tie_fanout``), named after its load, so that global placement puts it beside
the load. Once the port registers are in front of their pins, ``flow/lib/ties.tcl`` shares them: the inputs of each
tie kind are grouped, from west to east, each with the nearest free inputs within 10 um of it, at most six to a
group, two under the Liberty fanout limit of 8 so that a later change can use a tie nearby. Each group keeps the
tie of the input nearest its centroid, moved to the centroid, so that a tie named after a channel register stays in
that register's channel; the others go with their nets. The spares' ties and dont_touch cells are left alone.

After the port registers are in front of their pins and before the chains are stitched, ``spares.tcl`` places the
77 spare groups of the specification's Spare cells section, ties their inputs and marks the gates dont_touch. The
spare flops stay free, because a dont_touch flop stops the tree builder, and each takes the clock of its nearest
register, so the stitcher puts it into that clock's chain. ``global_connect`` runs before the dont_touch marks,
since it skips dont_touch cells and left the first groups without supply.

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

Clock tree
----------

core_clk and pkt_clk get the designed trunks of the specification's Clock tree section, and the tree builder
makes only the local trees below their taps; axil_clk gets the tree builder's tree from its pin. Before the tree
is built, ``clock.tcl`` moves each clock gate to the centroid of its registers and puts one sg13g2_buf_8 per clock
at the west mouth of each channel and gap, driving every clock pin inside it (a macro's clock pins, which lie just
inside the macro's edge, count as inside the opening).

``flow/lavenham_mcc/trunk.tcl`` then finds the center band, the spines and the channels from the floorplan and
places each trunk's sg13g2_buf_16 cells on the nearest free sites, two sites apart, with placement status FIRM, so
that the legalizer moves the cells around them and not the trunk. Left to the legalizer, the taps in the full south
spine moved up to 270 um, one of them into channel 0 (run 34). Every trunk cell and net is named ``trunk_<clock>_...``
and the cells are netlist cells, which the tree builder leaves alone. Each sink left on the clock's port net (registers,
spare flops, gates and mouths) moves to its nearest tap with room for it, at most 500 sinks a tap. The tree builder
then runs with ``-clk_nets`` on the tap nets, the mouths, the gate outputs and axil_clk. Liberty's fanout limit of 8
holds on clock nets too, so leaf clusters hold at most 8 sinks within 50 um. Leaves are sg13g2_buf_4 and the local
trees' other levels sg13g2_buf_8 every 300 um.

After the tree is built, each clock gate moves beside its branch's root buffer, and each tree buffer that lies in a
channel or gap with loads outside it moves west into the spine. The tree builder takes a gate or a mouth for a
register, so their own trees come on top of a full-depth branch: in run 34's first tree the context gates arrived
0.44 to 0.48 ns after core_clk's mean. ``lift_late_branches`` (``flow/lib/clock_repair.tcl``) moves the clock input of
each gate or mouth that is more than 0.05 ns late up its local tree, to the level whose arrival brings it nearest to
the mean, at most to the trunk net that feeds its tap, on a net with fewer than 8 loads whose span stays within 450
um. It runs twice on the clock wire values fitted to the extraction and removes the buffers that it leaves without
a load. The timer checks the SDC's 150 ps clock-path limit only while clocks are ideal, so neither the tree builder
nor the repair holds the built tree to it. ``size_clock_drivers`` sizes each tree buffer whose loads exceed 0.10 ns
at slow one size up, in up to three passes, on the same values. No repair of the flow sizes, splits or delays a
trunk cell, at the tree stage, at global route or in the ECO.

The paths between core_clk and axil_clk are timed as synchronous across the 0 to 0.6 ns window, but core_clk's
6,000 registers sit about 1.2 ns deeper in their tree than axil_clk's 400. ``clock.tcl`` therefore adds delay cells
at the axil_clk root until the two mean register arrivals at slow, the window's mean included, lie within 60 ps.
pkt_clk is asynchronous to both and is not balanced against them.

After the tree the functional SDC is read again with ``::clock_tree_built`` set, so that the port budgets count
from the registers' mean arrival. Setup is repaired with a margin of 0.1 ns and then hold with 0.05 ns, with the
slow and fast corners loaded together (the macro's fast view is its ``fast_1p32V_m55C`` Liberty). Shift hold is
repaired afterwards in a session of its own with the shift SDC, because one SDC's input delays with reference pins
cannot be replaced by the other's. The hold delay cells land mostly on the macro inputs in the channels.

Routing
-------

Before routing, the stage removes every sg13g2_buf_1 rebuffer that drives or is driven by another. Setup repair
after the tree left chains of them on side paths (14 in a row, 1.6 ns, on the worst one) and then could not
repair those paths. The repair at global route starts again from the gates.

Global routing uses Metal2 to TopMetal1 for signals and Metal3 to TopMetal1 for clocks, with layer adjustments of
0.65 on Metal2, 0.4 on Metal3, 0.1 on Metal4, 0.05 on Metal5 and 0.1 on TopMetal1. Metal3 and Metal5 carry
every net through the channel mouths, and the macro grid's straps take most of Metal5 over the macros. The LEF's TopMetal1 pitch of
2.28 um is less than its width plus spacing (3.28 um), so the floorplan makes TopMetal1 tracks 3.28 um apart, all
of them usable. TopMetal1 gets less margin than the other layers, because it is the only upright layer over the
macros. TopMetal2 carries the supply only. Global routing fails on any overflow, so a
finished ``5_1_grt.odb`` is where we judge congestion and timing before the detailed route starts. Slew and setup
are repaired again on global-route parasitics, but hold is not. Those parasitics read fast hold worse than extraction
does (-1.13 ns against -0.92 ns in run 10), and the 1,900 delay cells that repair added there overflowed the
incremental route. Antennas come last, with ``repair_antennas`` at a ratio margin of 30%.

The clock nets keep the default rule. A trunk rule of double width and spacing on Metal3 to Metal5 routed clean in
the first detailed route of run 29, but that run's ECO then left pkt_clk unconnected under it, and the rule was
taken off.

After the global route the stage switches to the layer values fitted to the extraction, and slews and setup are
repaired on them; until run 30 they were repaired on the platform's values, which give TopMetal1 no capacitance, so
the first extraction started with 900 to 1,000 electrical misses. Last, it works on four things in one incremental
route (``flow/lib/mouth.tcl``, ``flow/lib/clock_repair.tcl``). Each net that enters a channel or gap from elsewhere
and reads over 0.60 ns at slow there gets an sg13g2_buf_4 at its west mouth, which drives its loads inside. The
resizer buffers such nets on a Steiner tree across the macros, while their routes go round them. A trunk tap,
channel mouth or clock gate whose registers arrive more than 0.1 ns before their clock's mean gets an sg13g2_buf_4
at its clock input, about 0.105 ns at slow, because the placement estimate misjudges the wire from a mouth into its
channel by up to 0.5 ns, and a tap with 64 sinks or fewer has a level less than the others. No setup repair follows
here, so a branch takes one buffer at most; the clock tree rounds after the detailed route give it the rest of its
chain on the extraction. A tap's
chain stands below it and ends in an sg13g2_buf_8 that takes over the tap's local tree, so the trunk is not changed.
Tree buffers whose loads read over 0.13 ns take the next size, and those that drive more than eight loads are split.
A second slew repair then buffers the wires from far drivers to the new repeaters, and only then are the antenna
diodes placed: run 31's diodes, placed before it, pushed three gate-enable nets over the fanout limit, and the repair
split them with sg13g2_buf_1. The cells are made in the
database, because the resizer's own insertion crashes in the detailed placer at this point, and after every
repair, because the resizer reads an inconsistent parasitics state (EST-0104) once the database has been edited.
While both routers run, a Metal4 obstruction covers each macro. The macro's own Metal4 is all obstruction and
supply bars, but the first detailed route kept taking nets to Metal4 inside a macro's edge, where a gcell of the
guides straddles it, and stalled on shorts with the macro's supply bars. The obstructions are removed before
``5_route.odb`` is written. After the detailed route, antennas are checked again, with at most two rounds of diodes
and rerouting.

Timing after routing comes from an OpenRCX extraction with the kit's ``IHP_rcx_patterns.rules``. The rules are
nominal, so the capacitance is written scaled by 1.12 for the slow corner and 0.88 for the fast one, as sign-off
scales it, and each corner reads its own SPEF. The flow's extraction read run 16's setup at -1.321 ns and
sign-off's -1.3206 ns.

``flow/lavenham_mcc/setup.tcl`` holds resistance and capacitance per um for each layer and each via's resistance
fitted at slow to the extraction of a routed database (``scripts/rc_fit.py``), and wire values for the Steiner
length that add the vias and the routes' detour. The global route's repairs and the ECO estimate with them.
Placement and the tree still repair on the platform's values: with the fitted ones their repairs added 74,000 um2 of
buffers and global routing overflowed (run 20). ``scripts/rc_compare.tcl`` and
``scripts/rc_table.py`` compare both estimates with an extraction on the nets of the worst 100 setup paths and
on the clock nets (runs, Closure, second round). The platform's values, correlated on small designs, had read run
16's worst paths 0.71 ns early at placement and its setup at -0.274 ns at global route, against -1.321 ns
extracted.

Clock tree rounds
-----------------

The SDCs limit clock-path slews to 0.150 ns, which the timer checks only while clocks are ideal, so neither the
tree builder nor any repair holds the built tree to it. Two clock tree rounds (``flow/lib/eco_tree.tcl``) therefore
follow the detailed route, ahead of the ECO's timing rounds, and edit the tree alone, so that the tree stands
whichever timing round is chosen. Each is a make stage of a repair session and the ECO's route session. Round 1 reads
the detailed route's extraction (on run 50's final database, the flow's extraction and sign-off's read the same
slew at every clock net over 0.13 ns), and mends every clock net whose worst input pin is over 0.135 ns at
slow (``flow/lib/clock_tree.tcl``): a buffer below sg13g2_buf_16 takes the next size; an sg13g2_buf_16 keeps its near loads and gives a single load
over the target a chain of sg13g2_buf_16, one every 450 um or less, and several a copy of itself at their
centroid, fed from its own input, so that they keep their level of the tree (where every load is over, the copy
takes the farther half; a copy more than 450 um from the driver of its input is fed through such a chain, since the
tree builder can hang registers on a leaf 1,500 um away and the copy's input wire would then be as long); a clock gate, of which the kit has one size, gets an sg13g2_buf_8 beside its output that
drives the gate's net, since an sg13g2_buf_16 head 40 um away loads the gate to 0.163 ns, and so does a gate whose
head gets a copy. Round 2 reads round 1's extraction, gives each branch head whose registers arrive more than
0.2 ns before their clock's mean at slow a chain of sg13g2_buf_4 at its clock input, about 0.105 ns each
(``trim_clock_branches``), gives the registers outside such a branch that arrive more than 0.2 ns early, which the
tree builder hung a level short, a chain of their own (``trim_early_registers``), and mends what is still over the
target. Only new and resized cells are legalized. The target leaves 15 ps for the later rounds' routes; the slew
round mends any tree net that they leave over 0.145 ns.

ECO
---

The ECO stage repairs the routed design in up to five rounds, each a make stage of its own with its own
databases and logs, so that a stop costs one round and a round restarts from the database of the round before it.
A round runs two OpenROAD sessions. The repair session (``flow/lib/eco_repair.tcl``) reads the database of the
round before (``5_3_tree.odb``, the clock tree rounds' result, for the first) with its extraction, judges it, and
repairs slews, setup (margin 0.1 ns) and hold (0.05 ns) with the resizer; nets that the repair changes are estimated
from placement with the fitted layer values, every other net keeps its extracted parasitics. Rebuffers that the
setup repair strings one behind the other are removed and setup is repaired again without buffering. The session
then gives nets that read over 0.65 ns at slow into a channel or gap mouth repeaters, each with a diode at its
input, and leaves the clock tree alone. The setup repairs swap no pins: run 37's third round stopped on signal 11
inside a pin swap (``rsz::SwapPinsMove``, in ``grt::GlobalRouter::addDirtyNet`` under ``dbITerm::disconnect``).
Only new and resized cells are legalized, the changed nets lose their
wires, and the session writes ``5_3_eco_<k>_repair.odb`` and the list of changed nets. The route session
(``flow/lib/eco_route.tcl``) loads no timing views: it routes the listed nets globally and in detail, repairs
antennas in up to two rounds, and writes ``5_3_eco_<k>.odb`` and its extraction. The incremental global router
routes only nets that are made or change while it listens, and a net made by the repair session has no guides, so
each listed net is made anew while it listens; the session stops if a listed net has no guides after the global
route or no wires after the detailed route.

The two sessions replace one session for all rounds, in which OpenROAD stopped on signal 11 in the second round's
incremental global route (run 30; reproduced from run 30's routed database in a scratch build). That session had
read two extractions and repaired twice, and OpenROAD's issue tracker describes a crash at this point when nets
that a repair destroyed keep their parasitic networks while the incremental router re-enters the timer; the
installed release (26Q2) predates the fix. The same round, started in a fresh session from the database that the
first round had written, routed clean.

The rounds stop when setup, hold and the electrical limits are met, when a round neither gains 5 ps of setup nor
mends an electrical miss without losing setup or hold, or after five rounds. A repair session that ends without its
database, as on a crash, stops them too: make then runs ``flow/lib/eco_stop.tcl``, which passes the round's input
through, so a crash costs one round. A round after a stop passes its input
through, and ``flow/lib/eco_select.tcl`` copies the best round's database and extraction to ``5_3_eco.odb``. A
round's state, the best round with its figures, is a Tcl dict in ``5_3_eco_<k>.state``. A closing round
(``flow/lib/eco_close.tcl``, routed by the same route session as round 6) then repairs ``5_3_eco.odb`` once more
for slews, setup and hold only, with no repeater, trim, size or split, and writes ``5_4_1_close.odb``; an input
that meets every limit passes through. It repairs slews with a margin of 10%, since run 37's, at 5%, still left six
pins of one net at 0.72 ns after its route. The closing round judges slews before it routes, so a slew round
(``flow/lib/eco_slew.tcl``, routed as round 7) reads its routed extraction and puts an sg13g2_buf_4 at the driver
of each net still over a slew or capacitance limit; run 49's closing round left two such nets at 0.97 and 0.86 ns.
It also chains each register clock pin that lies more than 450 um from its tree buffer, and mends each clock-tree
net over 0.145 ns as the clock tree rounds do, after the buffers, since the resizer's insert_buffer cannot follow the
tree repair's database edits (EST-0104).
The slew round writes ``5_4_eco.odb``, which the finishing stage reads, and passes an input within the limits
through.

Finishing and hand-off views
----------------------------

The finishing stage fills the rows with fill cells only, because the kit's decap cells break rule M1.b, connects
every supply pin, and writes ``6_final.odb``, the DEF, the netlist without fill, the SPEF of each corner and the
GDS. ``flow/lib/gds.py`` reads the DEF in KLayout with the technology, cell and SRAM LEFs given by absolute path,
so the vias do not depend on the folder it runs in, replaces every cell by its layout from the kit's cell and SRAM
GDS, and fails on a cell without layout or a layout without vias. Pins come out on the drawing datatype and the
pin datatype of each metal through the kit's layer map, with their names as text.

``make views`` writes the hand-off views to ``build/lavenham_mcc/views/``: the GDS, the abstract LEF with a window
cut into its obstructions round every pin, a pin-order table, a Liberty model for each of slow, typ and fast, the
SPEF of each corner, the netlist with and without fill and with supplies, and the SDC of each mode with the
reference pins resolved. The models are written from an SDC without the input driving cell and the output load,
which ``write_timing_model`` would count into every arc. Each Liberty model comes from an OpenROAD session that loads only its own corner, because with several
corners loaded the fast model takes the slow clock-to-output. The models carry no source latency, since the chip
brings its own, axil_clk's window included.

Revision 1
----------

Revision 1 is a metal-only ECO on release 1.2's final database. Its scripts and patches in ``eco/rev1/`` and its
configuration ``signoff/lavenham_mcc_rev1.toml`` are outside the build and CI. They run at commit 2cf75df, where
``eco/rev1/rev1.mk`` builds the revision in ``build/lavenham_mcc_rev1/``:

- ``make rev1_rtl`` copies the RTL, bench and model, applies the patches and synthesizes the copy.
- ``make rev1`` runs the four ECO sessions below and then release 1.2's finishing stage and hand-off script.
- ``make rev1_handoff`` copies the LEF, Liberty models, SDC and pin order to ``views/rev1/``.
- ``make signoff_rev1`` runs ``signoff run signoff/lavenham_mcc_rev1.toml``.

The ECO sessions are:

- ``eco/rev1/eco.tcl`` finds the registers, the decodes and the spares by query, makes the change and lists the
  changed nets, whose wiring it removes. It writes ``6_1_eco.odb`` and its DEF.
- ``eco/rev1/route.tcl`` reads that DEF in a new session, holds every other net as special wiring (patches
  included), routes the changed nets on Metal1 to Metal3 at four threads whatever ``NUM_THREADS`` is, and stops on
  any router violation, unrouted net or antenna violation. It runs no antenna repair.
- ``eco/rev1/splice.py`` copies the changed nets' wiring into the patched DEF and refuses another layer or pin.
- ``eco/rev1/load.tcl`` reads Liberty, the LEFs and the spliced DEF, gives dont_touch back to the free spares and
  writes ``5_4_eco.odb`` for the finishing stage, whose fill finds no free site.

Sign-off
--------

``make signoff`` rebuilds whatever is out of date up to the GDS and the views, runs
``signoff run signoff/lavenham_mcc.toml``, and then every make target listed in ``SIGNOFF_CHECKS``, the project's
own checks. Both parts run even when the first fails, and the target fails if either does or if no check is
listed.

State of the first pass
-----------------------

The first pass reached a routed GDS and a whole sign-off run (runs, First pass to GDS, run 10). Routing and the
ECO end with no router marker and no antenna violation, DRC, LVS and the drop pass, and timing, slews and the
clock tree still miss. The ECO stage repairs hold on the extracted layout, with setup slack allowed to go, because
the core_clk tree's gated and free branches arrive up to 1 ns apart. That skew is the change the next pass starts
from. The stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - global route
     - ``5_1_grt.odb``
     - rebuffer chains removed, global route, slew and setup repair, antenna repair
   * - detailed route
     - ``5_route.odb``
     - detailed route with Metal4 closed over the macros, antenna rounds, extraction
   * - ECO
     - ``5_3_eco.odb``
     - up to three rounds of slew, setup and hold repair on the extraction, legalization of new and resized cells
       only, global and detailed route of the touched nets and extraction again, until setup gains less than 5 ps
   * - finishing
     - ``6_final.odb``
     - fill, DEF, netlist, parasitics, GDS and the routed picture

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
- The tree builder stops with CTS-0118 when it reaches for sg13g2_inv_8 as a dummy load, so the tree is built with
  ``-dont_use_dummy_load``. ``-balance_levels`` is obsolete in this OpenROAD.
- With buffers every 100 um the core_clk register tree over the 4 mm die was 19 buffers deep. At 200 um it is 14.
- The tree builder uses the root buffer (sg13g2_buf_16) for the leaf clusters too, so the clock buffers take about
  110,000 um2.
- ``detailed_route`` no longer takes ``-bottom_routing_layer`` (DRT-0509). It follows ``set_routing_layers``.
- A region adjustment of 1.0 on Metal4 over the macros barely changed the global route, so the routing stage uses
  obstructions instead.
- Setup reads up to 1.9 ns worse on global-route parasitics than after the tree, and a few hundred endpoints fail
  there. The repair at global route mends them in a few minutes.
- The technology LEF gives TopMetal1 a pitch of 2.28 um with a width and spacing of 1.64 um. The global router
  counts the pitch, and the second detailed route stalled at 103 markers where nets climb over a macro on
  TopMetal1 tracks 2.28 um apart.

- On tracks 3.28 um apart, every TopMetal1 track can be used. With them the detailed route converged to no marker.
- Flat synthesis merges equal registers across the six channels, which left one flop driving all twelve macros.
  The channel and slot queue are optimized as modules and flattened once the registers are generic cells.
- The detailed placer crashes in ``checkPadding`` when a region with a group exists, and did not finish in 15
  minutes with no padding. The channels are therefore not fenced.
- A global route of a whole routed database in a new session left a net routed to 5 of its 6 pins, and
  ``repair_timing`` then stopped with RSZ-0074 when it rebuffered along it (run 16). The ECO stage estimates the
  changed nets from placement and routes only those globally. Locked neighbours leave no room for padding, so its
  new cells are legalized without any.