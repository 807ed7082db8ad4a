Lavenham-MCC specification
==========================

Lavenham-MCC is the uplink combiner of the gateway modulator. It takes packets of complex samples for
six carriers from the packet engine, keeps each carrier's samples in a playout buffer of its own, plays
each packet at its timestamp, resamples each carrier to the composite rate with a cubic Farrow
interpolator, moves it to its carrier offset with an NCO, scales it, and sends the saturated sum of
the six carriers to the DUC. One datapath serves a different carrier in every core cycle, so one
composite sample leaves every six cycles (22.92 MS/s at 137.5 MHz).

The ports, packet format, registers and everything else seen from outside are given in the
Lavenham-MCC interface document. This document gives the arithmetic, the units and their timing, the
clocks and resets, the test logic, the floorplan, the power grid and the timing budgets.

Datapath
--------

The datapath works on one carrier visit per core cycle. A rotation has max(6, N_CARRIERS) slots of one
core cycle each, and carrier c is visited in the cycle of slot c. Times in this document are for six
carriers, with a rotation of 43.64 ns. The arithmetic below is exact: the reference model follows it
bit for bit, and the RTL must give the same composite samples.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - input sample, I and Q
     - 16-bit two's complement integer
     - full scale (FS) is 2^15
   * - step
     - 25-bit unsigned, 24 fraction bits
     - 2^-12 to 1.0
   * - interpolation phase mu
     - 24-bit unsigned fraction
     - 0 to 1 - 2^-24
   * - Farrow coefficients and Horner sums
     - 18-bit two's complement, in input LSB
     - up to 2.25 FS, room for 4 FS
   * - interpolated sample
     - 17-bit two's complement
     - up to 1.25 FS
   * - NCO phase and frequency word
     - 32-bit unsigned, in 2^-32 cycles
     -
   * - sine and cosine
     - 17-bit two's complement, 16 fraction bits
     - magnitude at most 65535/65536
   * - rotated sample
     - 18-bit two's complement
     - up to 1.77 FS
   * - gain
     - 16-bit two's complement, 15 fraction bits
     - -1.0 to 1 - 2^-15
   * - scaled sample
     - 18-bit two's complement
     - up to 1.77 FS
   * - composite sum
     - 21-bit two's complement, saturated once to 16 bits
     -

In the formulas, ``>>`` is an arithmetic right shift (it rounds toward minus infinity), and every
product and sum is formed at full width before the shift. Adding half an LSB before the shift rounds
half up.

Visit
~~~~~

Each carrier keeps a history of four samples h0 (oldest) to h3 (newest), the phase mu, the NCO phase
theta, the playout state, the trim and the integrator. A visit of an enabled carrier c in a rotation
whose time counter reads tau does the following, in this order:

1. Scheduling, as the interface document gives it: a carrier that plays nothing may start its oldest
   waiting packet or discard it as late. At a start, mu and theta are set to zero and the packet's
   first sample becomes the next sample of the carrier.
2. Phase step. The effective step is ``s = min(max(STEP + trim, 2^12), 2^24)``, then
   ``acc = mu + s``. When acc is 2^24 or more, the visit advances, and mu becomes ``acc - 2^24``;
   otherwise mu becomes acc. The floor of 2^12 (2^-12 of a sample a visit) keeps every carrier
   advancing whatever STEP and the trim are, so every packet reaches its end.
3. History. When the visit advances, the history shifts by one: h0 takes h1, h1 takes h2, h2 takes
   h3, and h3 takes the next sample of the playing packet, or zero if the carrier plays nothing. If
   that was the packet's last sample, the boundary of the interface document's section Packets and
   playout follows in this visit, and the rate loop updates if the next packet follows.
4. Interpolation of I and Q with the new history and the new mu.
5. Rotation of the interpolated sample by theta; theta then advances by FREQ modulo 2^32.
6. Gain.

A carrier that is disabled, or any carrier while the control domain is in reset or announced or from
a memory test's START to its end, contributes zero and has its state cleared (history, mu, theta,
trim, integrator and playout). Its packets are discarded (section Playout buffer). Every slot at or
above N_CARRIERS contributes zero as well. While the packet domain is in reset or announced, every
carrier stops playing as at an underflow, without the event, and its history decays to zero through
the zeros that it takes in.

Interpolator
~~~~~~~~~~~~

The interpolator is the cubic Lagrange interpolator through h0 to h3, evaluated between h1 and h2 at
fraction mu, in Horner form. Its coefficients reach 2.0 FS and the Horner sums 2.25 FS, and its
output exceeds full scale by at most a quarter, so the coefficients and sums carry 18 bits and the
output 17. For I and Q alike::

    d  = (h3 - h0) + 3 * (h1 - h2)                      20 bits
    c3 = (d * 10923 + 2^15) >> 16                        d/6, 18 bits
    c2 = ((h0 + h2) >> 1) - h1
    c1 = (h2 - h1) - c2 - c3
    c0 = h1
    m  = mu[23:8]                                        16 bits, unsigned
    s2 = c2 + ((c3 * m + 2^15) >> 16)
    s1 = c1 + ((s2 * m + 2^15) >> 16)
    y  = c0 + ((s1 * m + 2^15) >> 16)                    17 bits

m enters each multiplier as a 17-bit operand with a zero sign bit, so the three multipliers of a rail
are 18 x 17. c1 uses the identity c1 + c2 + c3 = h2 - h1, so that only c3 needs the division by six.
The reference model checks on every visit that no value leaves its width.

Rotator
~~~~~~~

The NCO phase theta is split into the quadrant q = theta[31:30] and the index k = theta[29:20]. The
sine table holds a quarter wave of 1,024 unsigned 16-bit words::

    S[k] = round(65535 * sin(pi/2 * (k + 0.5) / 1024)),   k = 0 to 1023

which puts every table point half a step off the axes, so that the four quadrants are exact mirror
images. Sine and cosine are read from two copies of the table, one at k and one at 1023 - k:

.. list-table::
   :header-rows: 1

   * - q
     - sine
     - cosine
   * - 0
     - S[k]
     - S[1023-k]
   * - 1
     - S[1023-k]
     - -S[k]
   * - 2
     - -S[k]
     - -S[1023-k]
   * - 3
     - -S[1023-k]
     - S[k]

The rotated sample is::

    rI = (yI * cos - yQ * sin + 2^15) >> 16              18 bits
    rQ = (yI * sin + yQ * cos + 2^15) >> 16

with four 17 x 17 multipliers.

Gain and summer
~~~~~~~~~~~~~~~

Each rail is scaled by the carrier's gain G::

    zI = (rI * G + 2^14) >> 15                           18 bits
    zQ = (rQ * G + 2^14) >> 15

The summer adds the scaled samples of one rotation, all N_CARRIERS of them, in 21 bits per rail and
saturates each rail once, to -32768 to 32767. A clipped rail sets EVENTS.SATURATED. duc_data is
{I, Q} of the saturated sum.

Rate loop
~~~~~~~~~

The rate loop is a proportional-integral loop on the playout timing of each carrier. It updates only
at a boundary where the next packet follows without a gap. The timing error is the signed 32-bit
difference ``tau - T`` of the next packet, saturated to -32768 to 32767 rotations, so a positive error
means that the carrier plays late and must speed up. With KP, KI and LOOP_ENABLE from LOOP[c]::

    p = e * 2^KP
    i = integrator + e * 2^KI
    u = p + i                                            34-bit signed arithmetic
    if -2^18 <= u <= 2^18:  trim = u, integrator = i
    else:                   trim = +2^18 or -2^18 by the sign of u, integrator unchanged,
                            and EVENTS.CLAMP[c] is set

The trim range of 2^-6 is also why STEP holds at most 1.0 - 2^-6: the effective step then never
exceeds 1.0, so a visit consumes at most one input sample. The range does not scale with STEP, so
below a STEP of 2^18 + 2^12 a negative trim can take the effective step down to the floor of 2^12
(section Visit, step 2). A late discard clears the trim and the integrator, because the packets that
the loop tracked are lost, so a clamped loop can never outlast its packet stream. The visit that
discards still steps with the trim from before. While LOOP_ENABLE is 0, trim and the integrator are
zero and the loop does not update.

Units and pipeline
------------------

The block is one flat level, ``lavenham_mcc``, built from the units below. Macros, clock gates and
synchronizers are reached only through their wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contains
   * - top
     - ``lavenham_mcc``
     - all
     - instances and wiring
   * - ingress
     - ``mcc_ingress``
     - pkt_clk
     - AXI4-Stream slave, header parser and framing checks, ring write pointer of each carrier, write
       bus to the channels, packet counters in Gray code
   * - slot queue (x6)
     - ``mcc_slot_queue``
     - pkt_clk, core_clk
     - two waiting descriptors in flops, their full and free flags and discard marks, the release
       pointer
   * - buffer channel (x6)
     - ``mcc_buffer_channel``
     - pkt_clk, core_clk
     - two macro wrappers, write registers, read address and read data registers, hold delay cells,
       BIST compare
   * - scheduler
     - ``mcc_scheduler``
     - core_clk
     - slot counter, time counter, playing packet of each carrier, start, follow, discard and flush
       decisions, ring read pointer of each carrier, release of ring space, STATE sampling
   * - context
     - ``mcc_context``
     - core_clk
     - history, mu and theta of each carrier, the 6:1 history mux
   * - rate loop
     - ``mcc_rate_loop``
     - core_clk
     - trim and integrator of each carrier, one update per cycle
   * - interpolator
     - ``mcc_farrow``
     - core_clk
     - cubic Farrow in Horner form, I and Q
   * - rotator
     - ``mcc_rotator``, ``mcc_sine_table``
     - core_clk
     - two copies of the quarter-wave table, complex multiply
   * - gain
     - ``mcc_gain``
     - core_clk
     - gain multiply and rounding
   * - summer
     - ``mcc_summer``
     - core_clk
     - sum of one rotation, saturation, ``duc_*`` registers
   * - control
     - ``mcc_axil_slave``, ``mcc_regs``
     - axil_clk
     - AXI4-Lite slave, register bank, events and interrupt
   * - memory test
     - ``mcc_mbist``
     - core_clk
     - March C- controller for all twelve macros
   * - multiplier
     - ``mcc_mult``
     - core_clk
     - signed pipelined multiplier, twelve instances
   * - wrappers
     - ``mcc_sram_2p256x32``, ``mcc_clock_gate``, ``mcc_sync``, ``mcc_reset_sync``
     -
     - the macro, sg13g2_slgcp_1, two-flop synchronizer, reset synchronizer

The datapath visits one carrier per cycle. The context selects the carrier of cycle t, the phase step
and history update follow in cycle t+1 (section The carrier loop), and the Farrow interpolator, the
rotator, the gain and the summer follow in that order. Every stage carries its slot number with its
data, and theta and the gain travel beside the samples, so the latency of each tagged unit is a local
parameter (``LATENCY``) that does not enter the arithmetic. Everything a visit takes from the register bank (STEP,
FREQ, GAIN and LOOP) is sampled once, in cycle t. A write therefore never takes effect inside a visit.
The summer adds the slots of a rotation in slot order and strobes duc_valid after the rotation's last
slot (slot 5, or slot N_CARRIERS - 1 above six carriers). With fewer
than six carriers the rotation keeps its six slots, and the spare slots carry zeros.

Playout buffer
~~~~~~~~~~~~~~

Each carrier's buffer is a ring of 512 words held in its two macros. Macro 2c holds ring addresses 0 to
255 and macro 2c+1 addresses 256 to 511, so address bit 8 selects the macro. A packet occupies
consecutive addresses, wraps from 511 to 0, and may span both macros.

- The ingress keeps a write pointer for each carrier. At the first sample beat it admits a packet only
  when the carrier has a free descriptor and room in the ring for the whole count. Until then
  s_axis_tready is low.
- After the last sample has been written, the ingress fills a descriptor (timestamp, start address and
  length) and marks it full. The slot queue holds two such descriptors.
- The scheduler takes the oldest descriptor when it starts, follows with or discards a packet, and keeps
  a copy of the playing packet's descriptor itself. A carrier therefore holds at most three packets,
  the playing one and two waiting.
- Space is returned by whole packets, in the order in which they were committed, when a packet has
  finished playing or has been discarded. The scheduler advances the carrier's release pointer by the
  packet's length, and the pointer crosses back to the ingress. A visit releases at most one packet.
- A visit that finds the carrier disabled releases the playing packet, or pops and releases the head
  packet when none plays, and flushes the slot queue (``q_flush``, registered after the visit). The
  flush sets the discard mark of every descriptor whose full flag has arrived. A marked head is never
  started. The scheduler pops and releases it at the carrier's next visit, enabled or not, so the
  space of every packet held at the flush is back within three visits, the disabled one included, or
  four if a release from a late discard is still waiting. The waiting count, which STATE shows,
  leaves marked descriptors out.

The ring is sized for a carrier of 16-sample packets beside five carriers of 256-sample packets at
the rated load. At 100 M samples/s each carrier plays about 16.7 M samples/s, so a 16-sample packet
lasts about 0.96 us. A 256-sample packet of another carrier holds the shared stream for 258 beats, at
least 2.06 us at 125 MHz, and the next short packet needs about 0.15 us more to arrive. The short
carrier holds three packets (2.88 us) in the ring, where one packet per macro would give it two
(1.92 us) and an underflow behind every long packet. A carrier of 256-sample packets holds the playing
packet and one waiting packet.

The carrier loop
----------------

The loop of a carrier runs from the visit that consumes a sample to the visit that needs the next one,
and it must close within the six cycles of a rotation. The channel's read data register holds the
carrier's next unplayed sample (the prefetch word). A visit that advances moves the prefetch word into
the history and requests the following word. Edge k ends cycle k, and carrier c is visited in cycle t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Action
   * - t
     - center band
     - the context and the prefetch word of slot c are selected through the 6:1 mux and registered at
       edge t
   * - t+1
     - center band
     - mu plus step. On a carry the prefetch word enters the history as h3. The context is written
       back, and the read request (rd_valid, rd_carrier, rd_addr) is registered at edge t+1
   * - t+2
     - channel
     - the request reaches channel c. Read address, B_REN and B_MEN are registered at the macro pins at
       edge t+2
   * - t+3
     - macro
     - the macro samples its inputs at edge t+3
   * - t+4
     - channel
     - B_DOUT is captured in the channel's read data register at edge t+4
   * - t+5
     - spine
     - spare
   * - t+6
     - center band
     - next visit of carrier c. The prefetch word is selected and registered at edge t+6

The farthest read data bit lies about 700 um along its channel from the spine and about 1,500 um up the
spine from the history mux. Both the request and the returning word therefore travel up to about 2,200
um, which takes about 1.5 ns at slow when buffered on Metal3 and Metal4 (section Timing budgets). We
time both trips as ordinary single-cycle paths. The return trip in fact has two cycles, because the read
data register holds its word until the carrier's next read at edge t+8 at the earliest. Timing it as one
cycle needs no multicycle exception and leaves t+5 free for a register stage in the spine, should placed
timing ask for one. The loop then uses five of its six cycles.

The scheduler reads only addresses inside packets whose descriptors it has seen. The word after a
packet's last sample is therefore fetched only when the next packet is visible, and it is that packet's
first word, read at its start address. When no packet is visible at the boundary, nothing is read and
the carrier stops. When the next packet is discarded as late at the boundary, nothing is read in that
visit. A carrier that plays nothing fetches the first word of its oldest waiting packet at the first
visit that sees it. Below an effective step of 1.0 that visit can also start the packet, because a
start visit then takes no sample. At a step of 1.0 the start visit takes the first word into the
history, so the packet starts at a later visit (interface, Packets and playout).

Memories
--------

The buffers use twelve RM_IHPSG13_2P_256x32_c2_bm_bist macros of 702.83 x 136.97 um (1.155 mm2
together), two for each carrier. Port A writes on pkt_clk and port B reads on core_clk. The macro has
no collision handling, so a word is read only after its descriptor has crossed to the core, and written
only after its space has been released back to the ingress.

The kit's slow Liberty sets the channel design:

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - Value
     - Consequence
   * - B_CLK to B_DOUT
     - 5.15 to 5.57 ns
     - read data is registered within about 60 um of its pin, with no logic in between
   * - load on B_DOUT
     - at most 0.064 pF
     - as above
   * - setup of A_WEN, A_MEN, B_REN and the addresses
     - up to 0.97 ns
     - every macro input comes from a register in the channel
   * - hold of the inputs
     - up to about 1.4 ns (0.65 ns at fast)
     - every macro input gets delay cells in the channel

The BIST pins are timed in function as well, so the channels hold-fix them too. To keep that work
small, the pins that neither function nor March C- uses are tied:

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
   * - A_DLY, B_DLY
     - 1, as the datasheet requires
   * - A_BM, B_BM, A_BIST_BM, B_BIST_BM
     - all ones
   * - A_REN, A_BIST_REN, B_WEN, B_BIST_WEN
     - 0
   * - B_DIN, B_BIST_DIN
     - 0

The BIST data background of a macro comes from two nets, one for the even and one for the odd bits.
This leaves about 52 functional and 22 BIST inputs per macro, or 888 in all. At about two delay cells
each for 1.4 ns of hold, we budget about 2,000 delay cells.

The ingress commits a descriptor only after the packet's last write has been registered at the macro
pins. The full flag then passes two synchronizer stages, and the scheduler needs at least two more
cycles before a read reaches the macro. By then the macro has taken the write, so even a one-sample
packet cannot be read before its last write.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Relation
   * - core_clk
     - 7.2727 ns (137.5 MHz)
     - east edge
     - reference
   * - axil_clk
     - 14.5454 ns
     - south edge
     - core_clk divided by 2 in the chip, rising edge 0 to 0.6 ns after core_clk's at the pins
   * - pkt_clk
     - 8.0 ns (125 MHz)
     - west edge
     - asynchronous to both

The chip's divider makes axil_clk late by 0.11 ns at fast to 0.45 ns at slow. The integration notes
therefore state a window, in which the rising edge of axil_clk reaches its pin between 0 and 0.6 ns
after the matching edge of core_clk at every corner. Both SDCs declare axil_clk with create_clock on
its own port, in phase with core_clk, and apply the window as source latency (-early 0, -late 0.6). A
generated clock would lose the window, because its source latency replaces the latency measured from
its master. Paths between the two domains are then timed as synchronous paths across the window, setup
and hold alike.
The AXI-Lite port budgets count from axil_clk's own edge, so the window does not enter them.

An axil_clk edge sees only every other core edge. Signals from the core to the control domain are
therefore levels or toggles, and a strobe from the control domain lasts two core cycles and is taken
once on the core side by edge detection. The testbench makes both clocks from one time base with
coincident rising edges, not with a divider flop.

Every signal that crosses pkt_clk uses one of the schemes below. Bits that pass a synchronizer are
independent of each other.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - full flag of each descriptor
     - pkt to core
     - synchronizer (``mcc_sync``)
   * - descriptor fields
     - pkt to core
     - qualified by the full flag, written before it rises and unchanged until the free flag returns
   * - free flag of each descriptor
     - core to pkt
     - synchronizer
   * - release pointer of each carrier
     - core to pkt
     - qualified by a release toggle through a synchronizer
   * - announce levels of the core and the packet domain
     - both ways
     - synchronizer
   * - MBIST request and acknowledge
     - core to pkt and back
     - synchronizer, levels in a four-phase handshake
   * - carrier enables
     - control to pkt
     - synchronizer, one bit per carrier, sampled at beat 0
   * - announce level of the packet domain
     - pkt to control
     - synchronizer
   * - PACKETS, MALFORMED and DROPPED counters
     - pkt to control
     - Gray code through a synchronizer
   * - reset inputs
     - asynchronous
     - the domain's own reset synchronizer
   * - buffer words
     - pkt to core, through the macro
     - ordered by the descriptor flags and the release pointer

The release pointer changes at most once per visit of its carrier, that is once in 43.6 ns. The ingress
samples it within three packet cycles (24 ns) of the toggle, so the pointer is stable when it is taken.

Every path that crosses pkt_clk is bounded by set_max_delay -ignore_clock_latency of at most 7.0 ns
and has set_false_path -hold. The bound lies below both the core and the packet period. A qualified
field thus settles before its flag can pass the first synchronizer stage, and the bits of a Gray
counter arrive within one packet cycle of each other. No clock groups are declared, because they would
hide these paths from the bound and from the crossings check.

Resets
------

Each domain has its own active-low reset input (core_rst_n, pkt_rst_n, axil_rst_n) and its own reset
synchronizer (u_core_reset, u_pkt_reset and u_axil_reset, all ``mcc_reset_sync``). The synchronizer
makes two levels on the domain's own clock, and no raw reset input reaches any other flop. Clocks run
during reset.

.. list-table::
   :header-rows: 1

   * - Event
     - announce_n
     - rst_n (internal reset)
   * - reset input falls
     - falls 2 cycles later
     - falls HOLD_CYCLES = 8 cycles after announce_n
   * - reset input rises
     - rises 1 cycle after rst_n
     - rises 2 cycles later

The core and the control domain each receive the announce levels of the other two domains, and the
packet domain receives the core's alone. Between core and control domain they pass a single flop, and
to or from the packet domain a synchronizer.
A domain that sees a partner's announce stops every transfer with that partner before the logic behind
the partner's port enters reset:

- The ingress holds s_axis_tready low after the beat in flight, stops committing and holds its side of
  every descriptor and ring cleared.
- The core stops every carrier, releases all its packets and holds its side of every descriptor and
  ring cleared. A control announce stops the carriers in this way before the registers clear. The core
  reads the register bank directly, so no copy of the configuration needs reloading afterwards.
- The control domain shows the core-side fields as the interface document gives for a core reset and
  ignores the core's event toggles. Reads of PACKETS, MALFORMED and DROPPED come from copies in
  ``mcc_regs``, which take the synchronized Gray counts only while the synchronized ready level of
  the packet domain is high. While the packet domain is announced or in reset, the copies hold the
  counts from before the announce and no event is set from the counters. Once the packet domain is
  ready again, the copies take the cleared counts, which are also the new reference for the events.
  The packet announce reaches the control domain within 43.6 ns, and the counters clear 64.0 ns
  after the announce (table below), so a copy never takes a count in the middle of the clear.

The ingress has no control announce. It takes the carrier enables alone, which clear with the
registers 116.4 ns after the announce and reach it two or three packet cycles later. A packet whose
beat 0 arrives before then is received, counted in PACKETS, and discarded by the core, whose carriers
the announce has already stopped, unless software enables its carrier again before the descriptor
reaches the core.

The core and the ingress stop within 4 of their own cycles, synchronizer or flop included, plus one
cycle for the phase of an asynchronous clock. After a control announce the core stops each carrier
at its next visit instead, within its flop and one rotation. The control domain acts
on the level in the cycle in which its synchronizer or flop delivers it, because 4 of its cycles would
take the whole of the core's hold. The worst cases are:

.. list-table::
   :header-rows: 1

   * - Announcing domain
     - Internal reset after announce
     - Partner
     - Partner stopped after
     - Margin
   * - core
     - 58.2 ns
     - packet
     - 40.0 ns (5 cycles)
     - 18.2 ns
   * - core
     - 58.2 ns
     - control
     - 15.1 ns (1 cycle and the window)
     - 43.1 ns
   * - packet
     - 64.0 ns
     - core
     - 36.4 ns (5 cycles)
     - 27.6 ns
   * - packet
     - 64.0 ns
     - control
     - 43.6 ns (3 cycles)
     - 20.4 ns
   * - control
     - 116.4 ns
     - core
     - 58.2 ns (8 cycles), 72.7 ns (10 cycles) at eight carriers
     - 58.2 ns, 43.6 ns at eight carriers
   * - control
     - 116.4 ns
     - packet
     - not stopped, takes the cleared enables 16 to 24 ns after the internal reset
     - not needed

What each reset alone does at the ports is given in the Lavenham-MCC interface, section Resets.

A core announce during a memory test makes ``mcc_mbist`` leave through its exit sequence (section Memory
test) within the hold, so BIST_EN never changes while a macro is enabled.

The handshakes restart from matching values only when both the core and the packet domain are out of
reset and no longer announced. After a reset input rises, the domain is out of reset 2 cycles later and
stops announcing 3 cycles later. Its partners resume after their synchronizers.

The minimum length of each reset covers the following steps, added in series although several of them
overlap in practice:

.. list-table::
   :header-rows: 1

   * - Step, in cycles of the domain's own clock
     - core_rst_n
     - pkt_rst_n
     - axil_rst_n
   * - reset synchronizer
     - 2
     - 2
     - 2
   * - announce hold
     - 8
     - 8
     - 8
   * - slowest partner's synchronizer and stop
     - 8
     - 8
     - 5
   * - partner's cleared flags through the own synchronizers
     - 3
     - 3
     - 3
   * - pipeline and handshake restart
     - 6
     - 3
     - 2
   * - sum
     - 27
     - 24
     - 20

We set every reset's minimum length to 40 cycles of its own clock, about 50% above the largest sum.
That is 291 ns for core_rst_n, 320 ns for pkt_rst_n and 582 ns for axil_rst_n, with all clocks running.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - scan_en
     - test_mode
   * - func
     - core_clk, axil_clk and pkt_clk at their periods
     - 0
     - 0
   * - shift
     - all three clock ports at 40 ns (25 MHz), from the tester
     - 1
     - 1

test_mode bypasses the reset synchronizers, so that rst_n and announce_n follow the reset input, and
opens every clock gate through its SCE pin. It also holds A_MEN, B_MEN, A_BIST_EN, B_BIST_EN,
A_BIST_MEN and B_BIST_MEN low on every macro, so shifting writes nothing through either set of pins.
In shift, scan_en and test_mode are constants. scan_in is timed with an input delay and scan_out with
an output delay of 10 ns against the clock of its chain.

Scan
----

The flow replaces every flop with a scan flop and stitches eight chains by placement. A chain stays in
one clock domain, so no lockup latch is needed. The chains are shared out by each domain's flop count at
the first synthesis, and we expect five or six in core_clk and one or two in each other domain. A
synchronizer's first stage is always followed in its chain by its own second stage, and no chain ends
on a first stage. The first stage then drives nothing but its second stage, even through the scan path.

The scan ports are declared in the RTL. scan_out is driven low there and scan_in drives nothing until
the chains are stitched. The macros are not in any chain. A scan shift simulation through every chain
runs on the final netlist.

Clock gating
------------

``mcc_clock_gate`` wraps one sg13g2_slgcp_1, whose SCE pin takes test_mode. Registers that change
rarely are gated to lower the peak power that sizes the grid:

.. list-table::
   :header-rows: 1

   * - Gated group
     - Clock
     - Enabled when
   * - context registers of each carrier (history, mu, theta)
     - core_clk
     - the carrier's slot, once in six cycles
   * - register group of each carrier in ``mcc_regs``
     - axil_clk
     - a write to that carrier's addresses
   * - descriptor registers in ``mcc_slot_queue`` (one gate per slot)
     - pkt_clk
     - that descriptor is filled
   * - head descriptor copy in ``mcc_slot_queue``
     - core_clk
     - the core accepts a slot
   * - playout state of each carrier in ``mcc_scheduler``
     - core_clk
     - the carrier's slot, once in six cycles
   * - trim and integrator of each carrier in ``mcc_rate_loop`` (one gate each)
     - core_clk
     - the loop writes that value
   * - MBIST controller logic
     - core_clk
     - a memory test runs
   * - A_BIST_CLK of each channel's two macros (one gate per channel, inside the channel)
     - core_clk
     - a memory test runs

Each enable comes from a register or a simple decode of registers, so that it meets the gate's setup
at the slow corner.

Clock tree
----------

Each clock has one tree from its pin, built by the tree builder. The flow can also build a designed
trunk for core_clk and pkt_clk, with local trees below its taps (section Trunk). Release 1.2 does not
use it, because its local trees spread pkt_clk's registers further than the builder's own tree does
(section Trunk evaluation). The budgets below hold at the slow corner, with the flow's estimates
while the tree is built and with extracted parasitics at sign-off.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Skew budget
     - Insertion target
   * - core_clk
     - 7.273 ns
     - 0.219 ns
     - 0.36 ns
     - 3.0 ns
   * - axil_clk
     - 14.545 ns
     - 0.437 ns
     - 0.36 ns
     - 3.0 ns
   * - pkt_clk
     - 8.0 ns
     - 0.24 ns
     - 0.40 ns
     - 3.0 ns

The skew budget is the spread of the register clock arrivals of a clock, from the earliest to the
latest register, measured as sign-off measures the port registers (midway between early and late
arrival). It is 5% of the period, taken from the setup margin on top of the uncertainty, which covers
jitter. axil_clk gets core_clk's budget, because its paths to and from core_clk are timed across the
0 to 0.6 ns window and its tree is balanced to core_clk's mean. The budget also keeps every port
register well inside sign-off's 0.5 ns from the mean. The insertion target keeps the 5% derate on
the tree under 0.15 ns a side.

Every clock-tree pin (buffers, gates and clock pins) must see at most 150 ps of transition at slow,
typical and fast, in both modes. The SDCs set that limit on the clock paths for every corner, but the
timer applies a clock-path limit only while clocks are ideal. Once the tree is built, it checks every
clock-network pin against the 0.70 ns data limit, so the repair never holds the tree to 150 ps. The
tree is therefore built to meet it at slow, and our clock report measures it on the routed design:

- The builder's trunk uses sg13g2_buf_8 about every 300 um. On run 21's routed tree every sg13g2_buf_8
  net under 241 um of route switched in under 100 ps at slow and every one under 427 um under 150 ps.
  Nets with several loads route about 1.8 times their Steiner length, so the 100 ps held over a
  300 um span only for two-pin segments (up to about 490 um), and 124 of 549 nets were slower.
- The tree builder takes the root buffer for the level above the clusters in every branch as well,
  so the root buffer is an sg13g2_buf_8. With sg13g2_buf_16 there, an sg13g2_buf_8 drove eight
  sg13g2_buf_16 inputs (0.13 pF) over 550 to 760 um and missed 150 ps at 216 clock pins (run 21).
- Each tree buffer whose loads exceed 0.10 ns at slow on the placement estimate takes the next size,
  with the clock wire values fitted to the extraction, and again at 0.13 ns on global route.
- After the detailed route, the clock tree rounds mend every tree net whose worst load exceeds
  0.135 ns at slow on the extraction, before any timing repair, so that the tree stands whichever
  ECO round is chosen (Lavenham-MCC flow, section Clock tree rounds). A buffer below sg13g2_buf_16
  takes the next size. An sg13g2_buf_16 keeps its near loads: a single far load gets a chain of
  sg13g2_buf_16, one every 450 um or less (with one buffer half-way, 510 um of wire was left after it
  and clkbuf_leaf_7_core_clk/A read 0.154 ns at slow in run 32), and several far loads get a copy of
  the driver at their centroid, fed from the driver's input, so that they keep their level of the
  tree. The slew round after the ECO mends any tree net over 0.145 ns.
- The clock nets keep the default routing rule. Double width and spacing on the nets that drive
  only clock buffers and gates routed clean in a first detailed route, but an ECO's incremental
  route then left pkt_clk unconnected under it (run 29), so the rule is not applied.
- The tree builder puts each clock's root buffer at the centre of its sinks, and core_clk's port then
  drove 831 um of wire to it through the input's driving cell (run 30: 0.27 to 0.28 ns at slow on
  the pin and the root net's two loads). core_clk and pkt_clk therefore each get an sg13g2_buf_16
  just inside the core at their pin, which drives the root net; axil_clk's root delay is built at
  its pin.
- Liberty limits every net to a fanout of 8, clock nets included. Leaves are sg13g2_buf_4, each
  driving at most 8 sinks within 50 um, which is about 30 fF and 75 ps at slow.
- The channels lie 700 um deep between the macros and can be entered only from the spine. Each
  channel and each gap between pairs gets one sg13g2_buf_8 per clock at its west mouth, which drives
  every clock pin inside it, the macros' and the spare flops' included. The tree builder then builds
  that branch inside the channel, and no clock net crosses a macro. In the first pass one net joined
  sinks of three channels and carried 0.75 pF, and its registers arrived 1.5 ns after the placement
  estimate.
- Each clock gate (context, register bank, descriptors, memory test, scheduler and rate loop) is placed
  at the centroid of its registers before the tree is built, and beside its branch's root buffer
  after. An sg13g2_slgcp_1 holds 150 ps at slow only within about 25 um of an sg13g2_buf_16 input,
  and the kit has no bigger clock gate, so a gate that the routed tree loads over 0.135 ns gets an
  sg13g2_buf_8 beside its output, which drives the gate's net.
- Tree buffers that the tree builder puts inside a channel or gap, with loads outside it, move west
  into the spine, since their routes would run round a macro.
- The tree builder balances the branches on the placement estimate. Once the clock nets are routed,
  each branch head (a mouth or a gate) whose registers arrive more than 0.1 ns before their clock's
  mean on global route gets an sg13g2_buf_4 at its input, one at most, since no setup repair follows
  there. On the clock tree rounds' extraction, each head more than 0.2 ns early gets a chain of
  sg13g2_buf_4 at its input, about 0.105 ns each, and so do the registers outside such a branch that
  the builder hung a level short and that arrive more than 0.2 ns early.
- axil_clk's tree is shallower than core_clk's. Buffers at its root raise its mean register arrival to
  core_clk's at slow, so that hold across the window is not left to delay cells on the data paths.

The tree is the same in both modes: in shift the tester drives all three clock pins, and the gates,
open through SCE, carry the shift clock to every chain.

Release 1.1's tree (run 32) spreads core_clk's registers over 0.820 ns and pkt_clk's over 0.488 ns at
slow, because the builder takes a clock gate for a register: the gate's own tree then comes on top of
a full-depth branch, and the slot queues' head gates arrived 0.32 to 0.38 ns after core_clk's mean,
while the mouths into the north channels arrived 0.17 to 0.35 ns early. Balancing inside the builder's
tree, at its leaves or at the branch heads, did not meet the budgets in five attempts, and the designed
trunk below was the sixth.

Trunk
~~~~~

With ``clock_trunks`` set to core_clk and pkt_clk in the block's settings, the flow builds the trunks
below instead of the builder's upper levels. Every trunk buffer is an sg13g2_buf_16 named ``trunk_<clock>_...``, and each tap is
``trunk_<clock>_tap_<place>``. The flow places the trunk before the tree builder runs, from the
regions, pins and channels that it finds in the floorplan, on the nearest free sites, and fixes it
there. Each net of the trunk drives at most three buffers, and a net with one load spans at most
460 um, so that every trunk net switches within 0.12 ns at slow. On the clock wire values fitted to
the extraction, a two-pin sg13g2_buf_16 net of 400 um switches in 0.076 ns and adds 0.187 ns at slow,
one with two loads at 200 um each in 0.066 ns.

- Feed. A buffer at the pin, just inside the core, drives a net to the distribution point, with a
  repeater every 460 um. core_clk's pin is on the east edge, 917 um from the point, and gets one
  repeater. pkt_clk's pin is on the west edge, about 170 um away, and gets none.
- Distribution point. It lies in the spine at the center band's middle height, half-way across the
  spine for core_clk and at 40% of its width for pkt_clk, so the two trunks do not share sites. It drives
  the two spine branches and, for core_clk, the H-tree root, and for pkt_clk the ingress run.
- Spine branches. Each branch starts 200 um north or south of the distribution point and runs along
  the spine to the height of the middle pair (carrier 4 north, carrier 1 south) in three equal segments
  of 403 um. There it forks into three arms of 192 um, each with a repeater at its end and a 192 um
  segment on to a tap: up to the outer pair (C5, C0), down to the inner pair (C3, C2), and across the
  spine and back for the middle pair (C4, C1). The middle arm's repeater stands 192 um west of the fork
  for core_clk and 192 um east of it for pkt_clk, so all three arms have the same wire and buffers.
- H-tree (core_clk). The center band, 1,141 x 1,697 um, has an H-tree of four levels and 16 taps in a
  4 x 4 grid, at an eighth, three eighths, five eighths and seven eighths of its width and height. Its
  root stands at the band's center, 351 um east of the distribution point. The first level's arms
  are 285 um long, and the second level's 424 um, so each of those gets a repeater half-way. The third
  and fourth levels are 143 and 212 um.
- Ingress run (pkt_clk). pkt_clk's other sinks are the ingress's, at the west of the center band. Its
  run from the distribution point to a fork at their centroid is folded to the spine run's length,
  1,409 um, with the same three buffers, and the fork's two arms reach taps 384 um north and south of
  the centroid, as on the spine.

Every path from a distribution point to a tap passes six buffers after the distribution point, the
tap included: on the spine the first buffer, two run repeaters, the fork, the arm repeater and the tap;
in the H-tree its root, the first level, the first level's repeater, the second and third levels and
the tap. The spine paths carry 1,793 um of
wire after the distribution point, the H-tree paths 1,415 um (the root segment of 351 um included).
The H-tree's levels with two loads are slower per um than the spine's two-pin runs, so the two
kinds of path agree in delay rather than length: at the tree stage of run 34 the tap inputs of core_clk
arrived at 1.368 to 1.430 ns and those of pkt_clk at 1.136 to 1.202 ns, 0.062 and 0.066 ns apart. A
tap's arrival is taken at its input, which the trunk alone sets. The tap's own delay follows the load
of its local tree and is judged with the registers below it.

No repair of the flow changes a trunk buffer. Driver sizing, load splits, fanout splits and branch
delay chains leave ``trunk_*`` cells and their nets alone at the tree stage, at global route and in
every ECO round, so a level is never changed in one mirror and not in the others. The trunk is routed
as ordinary clock nets, because the ECO's incremental route does not keep a pre-routed or rule-bound
net.

Taps and local trees
~~~~~~~~~~~~~~~~~~~~

The channel mouths are made first, so every clock pin inside a channel or gap, a spare flop's
included, hangs on its opening's mouth. Every other sink of the clock, register, spare flop, clock
gate or mouth, then goes to its nearest tap with room, so no clock net crosses a macro. A tap takes
at most 500 sinks, so that no local tree needs a fourth level below the tap (8 x 8 x 8 sinks under
Liberty's fanout limit of 8). A tap with 64 sinks or fewer has one level less and arrives early,
which the delay chains at global route correct. Sinks whose nearest and second-nearest taps differ
most are placed first, so a full tap passes on the sinks that lose least.
The tree builder then builds one tree for each tap net, each channel mouth, each clock gate's output
and axil_clk (clock_tree_synthesis -clk_nets), and none above them.

- Leaves are sg13g2_buf_4, each driving at most 8 sinks within 50 um, which is about 30 fF and 75 ps
  at slow. The builder's own root buffer in each local tree is an sg13g2_buf_8, and its other levels
  sg13g2_buf_8 about every 300 um.
- The channels lie 700 um deep between the macros and can be entered only from the spine. Each
  channel and each gap between pairs gets one sg13g2_buf_8 per clock at its west mouth, which drives
  every clock pin inside it, the macros' included. The mouth is a sink of its nearest tap, which is the
  spine tap at its pair's height, and no clock net crosses a macro.
- Each clock gate is placed at the centroid of its registers before the tree is built, and beside its
  branch's root buffer after it. An sg13g2_slgcp_1 holds 150 ps at slow only within about 25 um of an
  sg13g2_buf_16 input.
- A clock gate or mouth takes a register's place in the builder's tree, so its own tree comes on top
  of a full-depth branch. After the tree is built, each gate or mouth whose registers arrive more than
  0.05 ns after their clock's mean at slow moves up its local tree, to the level at which its offset
  comes nearest to zero, at most to its tap's output net, on a net with fewer than 8 loads whose span
  stays within 450 um. This is the gate taking a buffer's place. Buffers left without a load are
  removed. In run 34's first tree the context gates arrived 0.44 to 0.48 ns late and the integrator
  gates 0.36 ns, and the move brought most gated branches within 0.12 ns on the fitted values.
- Tree buffers whose loads exceed 0.10 ns at slow on the placement estimate take the next size, with
  the clock wire values fitted to the extraction, and again at 0.13 ns on global route and at 0.14 ns
  on each extraction of the ECO. A tree buffer that is an sg13g2_buf_16 already and still misses 0.14
  ns on an extraction has its loads split in two groups, each with an sg13g2_buf_16, or a buffer
  half-way to a single far load.
- Tree buffers that the tree builder puts inside a channel or gap, with loads outside it, move west
  into the spine, since their routes would run round a macro.
- Once the clock nets are routed globally, each branch head (a tap, a mouth or a gate) whose
  registers arrive more than 0.1 ns before their clock's mean gets a chain of sg13g2_buf_4 at its
  input, and again on the first extraction of the ECO. A tap's chain stands below the tap and ends in an
  sg13g2_buf_8 that takes over the tap's loads, so the trunk is not changed.

With a trunk, the lifts and delay chains would move axil_clk's gap to core_clk after its root delay is
set at the tree stage, so the window's hold would fall to the ECO's repair.

Trunk evaluation
~~~~~~~~~~~~~~~~

Two designs were built, each judged at the tree stage and at global route on the fitted values. The
first (run 34) had plain local trees below the trunk. Its taps arrived within 0.062 ns (core_clk) and
0.066 ns (pkt_clk), but the gated branches and mouths came 0.14 to 0.48 ns late, and core_clk's
registers spread over 0.98 ns at the tree stage. The second added the lifts, the delay chains below
early taps and fixed trunk placement, read from the first's branch table (runs 35 and 36).

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - Release 1.1 (runs 32, 33)
     - Trunk, second design (run 36)
   * - tap inputs apart, core_clk / pkt_clk
     - no trunk
     - 0.043 / 0.072 ns (global route)
   * - core_clk register spread, first extraction
     - 0.965 ns
     - 0.789 ns
   * - pkt_clk register spread, first extraction
     - 0.531 ns
     - 0.967 ns
   * - axil_clk register spread, first extraction
     - 0.264 ns
     - 0.372 ns
   * - core_clk mean register arrival, first extraction
     - 2.674 ns
     - 2.075 ns

The trunk matched its taps and took 0.6 ns off core_clk's insertion, but it did not meet the spread
budgets. Three pkt_clk slot gates arrived 0.60 to 0.64 ns after the mean at global route: each stayed
in its tap's local tree while its twin was lifted onto the trunk, and the tap's delay chain, added for
the tap's four early registers, then delayed the gate as well. Channel mouths and rate loop gates were
0.15 to 0.39 ns late, since the lifts were judged on the placement estimate. The second design
therefore beat release 1.1 on core_clk and lost on pkt_clk and axil_clk, and release 1.2 keeps the
builder's tree. The spread stays open after six attempts; its best figures are core_clk's 0.780 ns
(release 1.2, runs 39 and 40) and pkt_clk's 0.488 ns (release 1.1, run 32).

Spare cells
-----------

The block carries spare cells, so that a late logic change can be made in the metal layers alone. The
placement step adds them in groups after global placement and before the scan chains are stitched.
They count toward utilization, and the clock tree and the chains take in their flops like any other.

Each group contains the cells below. Every gate input is on a tie cell of its own group, and every
output is left open.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Inputs
   * - nand2_0, nand2_1
     - sg13g2_nand2_2
     - tiehi
   * - nor2_0, nor2_1
     - sg13g2_nor2_2
     - tielo_0
   * - inv_0, inv_1
     - sg13g2_inv_1
     - tielo_0
   * - a21o
     - sg13g2_a21o_1
     - tielo_1
   * - mux2
     - sg13g2_mux2_1
     - tielo_1
   * - buf
     - sg13g2_buf_4
     - tielo_0
   * - flop
     - sg13g2_sdfrbpq_1
     - D on tielo_0, RESET_B on tiehi, CLK on its clock, SCD and SCE on its chain
   * - tielo_0, tielo_1
     - sg13g2_tielo
     -
   * - tiehi
     - sg13g2_tiehi
     -

At slow, with a 0.3 ns input transition, sg13g2_nand2_1 and sg13g2_nor2_1 reach the 0.70 ns slew
limit at 75 and 53 fF of load, while inv_1, a21o_1 and mux2_1 reach it at about 110 fF. The NAND2 and
NOR2 are therefore drive 2 (144 and 107 fF), so that every gate of a group drives about 100 fF or
more. Larger gates would cost area in every group and load the nets that a change taps. The
sg13g2_buf_4 (438 fF) is there for long nets, and the flop is the cell that scan replacement gives the
design's own flops.

No tie cell drives more than eight inputs, the Liberty fanout limit. The NAND2 inputs share the tiehi
with the flop's reset, so three tie cells serve a group's nineteen inputs. The gates, the buffer and
the tie cells are dont_touch, so that no repair sizes, buffers or removes them. The flop is not,
because the tree builder must connect its clock pin (a dont_touch flop stops it with ODB-0370), and
repair may resize it.

Positions
~~~~~~~~~

Bands and spines carry a grid of about 260 um. Each region is divided into round(width / 260 um)
columns and round(height / 260 um) rows, at least one of each, and a group is placed at the middle of
each cell of that grid, so it keeps half a pitch from the core edge and the macros. A point that falls
within 30 um of the BIST controller's fence moves west of it. Each channel gets one group at its
middle and one 40 um from the core's east edge, both at the channel's mid-height, because a spare gate
in the spine cannot drive 700 um into a channel within the slew limit. The gaps between pairs get
none. The plan's pitch of 220 um gave 77 groups and 0.31 points of utilization, which would have left
release 1.1's routed design (53.61%) 0.08 points under the limit, so the pitch is 260 um, for the
quarter of a point that the plan allows.

.. list-table::
   :header-rows: 1

   * - Region
     - Grid
     - Pitch
     - Groups
     - Flop clocks
   * - south band
     - 4 x 1, at mid-height
     - 285 um
     - 4
     - axil_clk 3, core_clk 1
   * - south spine
     - 2 x 4
     - 219 x 280 um
     - 8
     - core_clk 4, pkt_clk 2, axil_clk 2
   * - channels 0 to 5
     - x = 800.1 and 1,111.5 um
     -
     - 12
     - core_clk 8, pkt_clk 4
   * - center band
     - 4 x 7
     - 285 x 242 um
     - 28
     - core_clk 24, pkt_clk 4
   * - north spine
     - 2 x 4
     - 219 x 280 um
     - 8
     - core_clk 8
   * - total
     -
     -
     - 60
     - core_clk 45, pkt_clk 10, axil_clk 5

A group is placed as two rows of cells side by side, about 30 um wide, centered on its planned point
and snapped to the sites and rows, with two sites between cells for the placement padding. Its cells
are PLACED, and detailed placement legalizes them with the rest. The floorplan check requires every
planned group to be complete, tied and dont_touch as above, with its flop clocked and chained, and
each of its cells inside the group's region and within 40 um of the planned point.

Groups are numbered 0 to 59 by their planned points from south to north, and from west to east at one
height. The south band holds groups 0 to 3, and channel 4 holds groups 52 (middle) and 53 (east end).
A cell is named ``spare_<group>_<role>`` with the roles above, for example ``spare_12_nand2_0``, and
the tie nets ``spare_<group>_tielo_0_net``, ``spare_<group>_tielo_1_net`` and ``spare_<group>_tiehi_net``. No other
cell name starts with ``spare_``.

Spare flops
~~~~~~~~~~~

Each spare flop takes the clock of the functional register nearest its planned point after global
placement, and its CLK pin is connected to that clock's port net before the tree is built. The tree
builder then makes it a sink of the nearest leaf of that clock, and the stitcher chains it by place
with that clock's flops. A flop with a constant clock would be an unclocked register to the timer and
would join no chain. With D tied low and RESET_B high, the flop loads 0 at every edge in function and
shifts like any other in shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.1 (run 33)
     - Release 1.2 placement
   * - 0 to 4
     - core_clk
     - 1,358 each
     - 1,365 each
   * - 5
     - core_clk
     - 1,353
     - 1,363
   * - 6
     - pkt_clk
     - 1,442
     - 1,452
   * - 7
     - axil_clk
     - 891
     - 896

Utilization
~~~~~~~~~~~

The 60 groups are 780 cells and 11,106 um2, 0.24 points of the 4.612 mm2 core. On the release 1.2
placement utilization is 51.64%, against 51.39% at release 1.1's placement (run 33), and release
1.6's routed design fills 53.48% (run 60). Our utilization
script counts the spare cells with the rest and prints their share.

Memory test
-----------

``mcc_mbist`` runs March C- on all twelve macros together. It writes through port A's BIST pins, whose
clock A_BIST_CLK is a gated core_clk, and reads through port B's, because the macro times B_DOUT only
from B_CLK. B_BIST_CLK shares B_CLK's net. The BIST bus runs up and down the spine with a register stage
beside each channel, and each channel compares the words of its own two macros.

March C- makes ten accesses per word, 2,560 per macro. The controller makes one access per macro in
every eighth core cycle, so the test takes 20,480 cycles (149 us). One access a cycle would draw about
41 mW in the macros, eight times the 5 mW of the peak workload, while the grid is sized for that
workload. At one access in eight cycles the macros draw about what they draw at the peak workload.

A test starts and ends in this order:

1. Software writes START while ENABLE is zero and no test runs. Otherwise the write is refused.
2. The core raises the request, which crosses to pkt_clk. From START until the test ends,
   ``mbist_busy`` gates the scheduler's sampled enables, so every carrier is disabled whatever ENABLE
   holds and is stopped at its next visit, with its packets discarded (section Playout buffer).
3. The ingress takes the rest of the packet in flight up to its tlast and discards it (interface,
   Flow control), counted in DROPPED, so that it commits no packet once it has seen the request. It
   then holds s_axis_tready and A_MEN low and raises the acknowledge. It holds its side of every
   descriptor and ring cleared for the whole test, so a free flag or release that reaches it
   meanwhile changes nothing.
4. The core holds B_MEN low. Once the acknowledge has crossed, A_MEN has been low for at least a full
   packet cycle, because the synchronizer alone takes two core cycles. One core cycle later BIST_EN
   rises on both ports.
5. The test runs.
6. BIST_MEN falls. Two core cycles later, more than a full cycle of both the port clock and the BIST
   clock, BIST_EN falls.
7. The core clears its side of every descriptor and ring and drops the request. The ingress drops the
   acknowledge and takes packets again, so A_MEN can rise no sooner than two packet cycles after
   BIST_EN fell.

A packet-domain reset during a test leaves A_MEN low. When the ingress is out of reset it sees the
request still high and acknowledges again, and the test runs on. The DIAGNOSTIC bit inverts the
expected data, so a working macro fails every compare. This shows that the compare path of every
channel can fail.

Floorplan
---------

The outline is a 3.5:1 rectangle with its long side north-south. Utilization is standard-cell area
(fill and decap aside) plus macro area, over core area, measured on the routed database by our own
script. It must lie within a point of 53%.

Tie cells count as standard cells. Every register without a reset holds its RESET_B high through a
tie cell, and one tie cell an input would take about 0.9 points of the core. Outside the spare groups a
tie cell therefore serves up to six inputs within 10 um of each other, two under the Liberty fanout
limit of 8, so that a later change can use one nearby.

The plan estimated about 0.95 mm2 of routed cells and a die of about 1,060 x 3,720 um. The first
synthesis gave 48,000 cells instead of 38,000 (section Size), so we sized the trial die of 1,168.8 x
4,090.8 um from the placed design. At RTL freeze the die was fixed at 1,183.2 x 4,141.2 um from the
first routed pass (run 10, 2,537,743 um2 of cells and macros). That pass built its clock tree of
sg13g2_buf_16 throughout and repaired hold with far more delay cells than the closure design needs.
The closure design takes 2,443,273 um2 (release 1.0, run 14), which filled only 51.0% of that core.

The outline therefore moved once after freeze, to the size that 53% of the closure design asks for,
and it is fixed from here on. The core must hold 2,443,273 / 0.53 = 4.61 mm2. At 3.5:1, with about
10 um on each side for pins and strap ends, the die is 1,161.6 x 4,065.6 um (2,420 sites wide, so that
a fifth of its height lands on the 5 nm grid). The core is 1,141.4 um wide and holds 1,069 rows
(4,040.8 um), 4.612 mm2, which run 14's design fills to 52.97%.

::

               north
      +--------+-----------------------+
      | spine  | pairs C5, C4, C3      |
      +--------+-----------------------+
    W | ingress, history mux, context,  | E
      | datapath, summer, register bank,|
      | scheduler, MBIST controller     |
      +--------+-----------------------+
      | spine  | pairs C2, C1, C0      |
      +--------+-----------------------+
      | south band: AXI-Lite, test      |
      +---------------------------------+
               south

- The macros sit against the east core edge, unrotated, so their 703 um side runs east-west. The two
  macros of a carrier face each other across an 80 um channel, the lower one mirrored (MX) with its pins
  up and the upper one in R0 with its pins down. The channel holds that carrier's channel cells, which
  the macro pins draw there. A pair is 2 x 136.97 + 80 = 354 um tall, and pairs are 30 um apart, so a stack
  of three pairs is 1,122 um tall. Carriers 0 to 2 lie south of the center band and 3 to 5 north of it.
- The spine is the strip west of the macros, about 440 um wide. Beside each pair it holds that
  carrier's slot queue, BIST register stage and channel control. It carries the ingress write bus out
  to the channels, the read data back to the center band, and the BIST bus.
- The center band lies between the stacks and runs the full width. It is 1,697 um tall. The ingress sits at its west edge,
  then the history mux and context where the read data arrives, the datapath flowing east, and the
  summer and output registers at the east edge. The register bank, scheduler, rate loop and MBIST
  controller sit in it too. The MBIST controller's registers are fenced into an 80 x 60 um region
  just west of the channel mouths, half-way between the stacks, because the placer otherwise drew the
  controller into the channels of carriers 1 and 2 (run 21), and its clock branch and bus with it.
- The south band is about 100 um tall and holds the AXI-Lite slave and the test logic beside their pins.
- The south band, the two stacks and the center band take 100 + 1,122 + 1,697 + 1,122 = 4,041 um, the
  core's height.

Each band is sized from the cells placed in it, so that none exceeds about 65% local density after
repair. The 53% average would hide a full center band beside empty channels. Our estimates for the trial
outline are:

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Cells after repair (estimate)
     - Local density
   * - center band
     - 1.35 mm2
     - 0.80 mm2
     - 59%
   * - spine, both stacks
     - 0.67 mm2
     - 0.06 mm2
     - 9%
   * - six channels
     - 0.34 mm2
     - 0.07 mm2
     - 21%
   * - south band
     - 0.10 mm2
     - 0.02 mm2
     - 19%

The spine is sized by its wiring rather than its cells. Up to three channels' read data, the write bus
and the BIST bus run along it, with repeaters.

Ingress, s_axis_tready and pkt_clk are placed on the west edge, and duc_data, duc_valid and core_clk on
the east edge, both centered on the center band. The resets lie with their clocks (core_rst_n east,
pkt_rst_n west). AXI-Lite, irq, axil_clk, axil_rst_n and the test pins are on the south edge. Every data
input goes straight to a register within about 100 um of its pin, and every output is driven by a
register.

Power grid
----------

The chip feeds each rail at five taps on TopMetal2, on the die's north-south center line at 10, 30, 50,
70 and 90% of its height. At each height the VDD pin lies just north of the VSS pin, and each is at
least 20 x 20 um. These ten shapes are the block's only supply pins, so the sign-off drop is measured
from them.

- TopMetal2 carries power only, one strap per tap and rail, 24 um wide, across the full width.
- TopMetal1 straps run the full height in VDD and VSS pairs and carry current north and south between
  the tap heights. They share TopMetal1 with signals, so their pitch is set from the drop.
- Metal5 straps cross the macros' Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS), because
  the macros block Metal1 to Metal4. VDD! covers the 47 um of a macro next to its pin edge and
  VDDARRAY! the rest, so every macro gets a Metal5 VDD strap over each part and a VSS strap.
- Metal1 follow-pins on every row reach TopMetal1 through via stacks in the logic areas.

The limit is 21.6 mV per rail at 1.25 times peak power, so 17.28 mV (1.6% of 1.08 V) at the peak
workload's power at slow. Current density on every strap and via stays under 70% of the technology
LEF's DC limit at 1.25 times peak power. The tap vias (TopVia2, 10 mA a cut) and the Metal5 to Metal4
vias (0.4 mA a cut) are the first places to look. The grid report (``make grid_report``) gives every
tap's current, the worst drop of each rail and the worst density on each layer.

The peak workload draws 94.70 mW at slow (run 21, sign-off power check). At 1.25 times that is
118.37 mW, or 109.6 mA per rail. The taps at 70% carry the largest share (35.4 mA on VDD and 34.9 mA on
VSS) and those at 50% almost as much (33.4 and 33.1 mA).

The drop is split by part of the grid below, at 1.25 times peak power. The budget of each part is the
one we planned at peak power, scaled by 1.25. The measured figures are from the grid report on run 21
(runs/grid_report_run21.txt). The report rebuilds each node's drop from the sign-off solver's segment
currents and the LEF's resistances, and splits the drop along the path of least drop from a tap to the
worst cell pin and to the worst macro supply pin. Its sums lie within 0.2 mV of the solver's own
figures, which are the totals. In a mesh the split depends on the path taken, so the part figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Budget (mV)
     - Worst cell, VDD / VSS (mV)
     - Worst macro pin, VDD / VSS (mV)
   * - taps and straps (TopMetal2, TopVia2)
     - 3.75
     - 1.17 / 0.30
     - 0.73 / 0.63
   * - TopMetal1 columns
     - 7.50
     - 6.38 / 7.23
     - 2.14 / 2.40
   * - via stacks from TopMetal1 to Metal1
     - 3.75
     - 0.14 / 0.14
     -
   * - rails (Metal1 follow-pins)
     - 3.75
     - 0.45 / 0.66
     -
   * - Metal5 straps over the macros
     - 3.75
     -
     - 0.12 / 0.00
   * - macro grid (Via4 and the macros' Metal4 bars)
     - 3.75
     -
     - 0.01 / 0.17
   * - total (sign-off solver)
     - 21.6
     - 8.07 / 8.29
     - 2.83 / 3.01

The via stacks and rails form one branch and the Metal5 straps and macro grid the other, so a path
takes the budget of one branch only. The worst cells are core_clk leaf buffers at the east end of the
center band, beside the composite output (1,147.7, 2,087.1 um for VDD and 1,147.6, 2,052.9 um for VSS),
about 570 um east of the taps. Every part stays within its budget there, and the total is under 40% of
the limit. If the drop grows, the pitch of the TopMetal1 columns is the first thing to change.

Current density is well inside the limit on every strap and via at 1.25 times peak power (run 21). The
densest point is a Metal1 rail at 58.4% of the LEF limit (497.6, 2,914.5 um, beside carrier 3's lower
macro). The Via1 to Via4 stacks there reach 4 to 7%, TopVia2 at the taps 2.4%, and every strap layer
other than Metal1 stays below 6%.

Timing budgets
--------------

The budgets below are for the slow corner. The period is 7.273 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 7.273
   * - setup uncertainty, 3% of the period
     - -0.218
   * - scan flop clock-to-output and setup
     - about -0.8
   * - 5% OCV on a data path of about 6 ns
     - -0.30
   * - 5% OCV on launch and capture clock paths of about 1.5 ns
     - -0.15
   * - left for logic and wire in a stage
     - about 5.8

- A 16 x 16 multiplier takes longer than a period at slow, and ours are wider (18 x 17 in the Farrow),
  so ``mcc_mult`` has at least two register stages, for example two half-width partial products and
  then their sum, and three where placed slack asks for it. IHP has no full-adder cell, so each
  multiplier costs about 1,300 to 1,500 cells.
- Read data has about 1.1 ns after the macro's 5.57 ns access time, so it goes straight into its channel
  register.
- Each trip of the carrier loop covers up to 2,200 um in one full cycle, about 1.5 ns when buffered on
  Metal3 and Metal4.
- Data transitions are held to 0.70 ns at every corner, about a tenth of the period (set_max_transition in
  both modes). Liberty allows 2.5 ns at slow, and a unit gate driving 250 to 300 fF of spine wire stays
  inside that while it takes 2 ns a stage (release 1.0). The tighter limit makes placement buffer the long
  read-data, write-data, reset and BIST nets along the spine from the start. On Metal3 at slow an
  sg13g2_buf_4 reaches 0.70 ns after roughly 600 um, so those nets get a repeater every 400 to 600 um.
- Configuration from the register bank reaches the datapath in one core cycle less the 0.6 ns window.
  Status reaches the control domain with hold closed across the same window, so those paths need about
  0.65 ns from the launching edge at every corner.

The port budgets follow from the external delays:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock period
     - External delay
     - Uncertainty
     - Left inside the block
   * - ingress (s_axis_*)
     - 8.0 ns
     - 3.6 ns
     - 0.24 ns
     - 4.16 ns pin to register, and clock to pin for s_axis_tready
   * - composite (duc_*)
     - 7.273 ns
     - 2.9 ns
     - 0.218 ns
     - 4.15 ns clock to pin
   * - AXI4-Lite (s_axil_*, irq)
     - 14.545 ns
     - 7.3 ns
     - 0.437 ns
     - 6.8 ns either way

Until RTL freeze long paths are fixed in the RTL, until placed timing at slow, with scan flops, clock
gates, OCV and uncertainty in, is within about 5% of the period.

Size
----

The requirements plan about 33,000 cells with N_CARRIERS = 6, and our first estimate by unit was
about 38,000. The first synthesis of the full RTL gave 47,302 cells at six carriers, 43% above the
planned 33,000, so the planned size is now 47,300 cells. The counts below are from ``make carriers``
(Yosys with the flow's synthesis script, ABC's buffers left out, ties shared):

.. list-table::
   :header-rows: 1

   * - N_CARRIERS
     - Cells
     - Flops
     - Macros
   * - 5
     - 45,302
     - 9,696
     - 10
   * - 6
     - 47,302
     - 10,420
     - 12
   * - 8
     - 51,538
     - 11,868
     - 16

A carrier therefore costs about 2,100 cells and two macros. The difference from the estimate lies in the
datapath. The estimate counted the multipliers and tables but not the pipeline registers beside them:
the delay lines that carry the tag, the Farrow terms and mu past three multiplier stages hold about
2,500 flops in the interpolator alone. A hierarchical synthesis of the same RTL splits the count as
follows (approximate, since flat synthesis shares logic across units):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - interpolator (six multipliers)
     - 14,500
   * - rotator with both sine tables (four multipliers)
     - 9,600
   * - context
     - 3,800
   * - slot queues (six)
     - 3,500
   * - register bank and AXI4-Lite slave
     - 3,300
   * - gain (two multipliers)
     - 2,800
   * - scheduler and rate loop
     - 3,600
   * - buffer channels (six)
     - 1,800
   * - ingress, summer, memory test and synchronizers
     - 2,300

Synthesis writes the mapped netlist without ABC's buffering, because placement sizes and buffers the
nets again. In the first routed pass (run 10) ABC's buffer step put 50,483 buffers into a netlist of
98,701 cells, which the floorplan stage removed. Sign-off reads the synthesized count against 1.5 times
the locked ceiling of 66,000 cells, so those buffers left only 0.3% of room. Since then synthesis gives
48,229 cells (11 of them pass buffers, 10,476 flops) for the same 48,218 logic cells.

Placement, the clock trees and hold repair add buffers and delay cells on top, about 2,000 of them on
the macro inputs alone. The locked ``cells`` setting (66,000) is a ceiling for synthesis variation,
and the synthesized count stays below it. The outline is held by the die area fixed at RTL freeze and
by the routed utilization check.

Carrier count
-------------

N_CARRIERS stays at 6. It is the only value in the accepted range of 5 to 8 that gives both the twelve
macros and a composite sample every six cycles. Each further carrier adds two macros and one cycle per
composite sample, and five carriers leave a slot of the rotation idle. The trial synthesis at 5, 6 and 8
carriers (section Size) records the cost of a carrier. Because the count at 6 lay more than 15% from
33,000, the planned size was corrected in the documents, and nothing was padded or cut.

Revisions
---------

Software tells the revisions of the block apart by BUILD.REVISION. This specification describes
revision 2.

.. list-table::
   :header-rows: 1

   * - BUILD.REVISION
     - Release
     - Layout
   * - 0
     - 1.2
     - laid out from the RTL by the flow
   * - 1
     - 1.3
     - metal-only ECO on release 1.2's final database
   * - 2
     - 1.4, 1.5, 1.6
     - laid out from rtl/ by the flow

Revision 2 is built by the normal flow from rtl/, with release 1.2's floorplan and spare cell groups.
Release 1.6 is its layout with shared tie cells (section Floorplan), the clock tree rounds after the
detailed route and the slew round after the ECO (Lavenham-MCC flow, sections Floorplan, Clock tree rounds
and ECO). Releases 1.4 and 1.5 gave every tied input a tie cell of its own, and release 1.4 had no clock
tree rounds. It has
revision 1's registers, and BUILD reads 0x26. The Lavenham-MCC interface, section Register map, lists
the behaviours in which the earlier revisions differ. None of the 60 spare groups
(section Spare cells) is in use.

Revision 1 adds BUILD.REVISION and resets WINDOW to 0xC0 with three of release 1.2's spare gates and
new wiring on Metal1 to Metal3. Its ECO scripts and its patches to the RTL, testbench and reference
model are in eco/rev1/, and its sign-off configuration is signoff/lavenham_mcc_rev1.toml. They are
outside the build and CI and run at commit 2cf75df. The runs record Release 1.3 names the spare
gates it takes, and the specification at that commit gives their places and the slack of the changed
paths.
