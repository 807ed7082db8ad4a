Lavenham-MCC interface
======================

Lavenham-MCC takes packets of complex samples for six carriers on an AXI4-Stream ingress, plays each
packet at its timestamp, and sends the composite of the six carriers to the DUC as one 32-bit word
every six core cycles. Software sets it up over AXI4-Lite. This document gives everything that is seen
at the ports and registers, and is the reference for verification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 137.5 MHz (7.2727 ns)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pkt_clk
     - in
     - 1
     -
     - packet clock, 125 MHz (8.0 ns), asynchronous to core_clk
   * - pkt_rst_n
     - in
     - 1
     - async
     - packet-domain reset, active low
   * - axil_clk
     - in
     - 1
     -
     - control clock, core_clk divided by 2 outside the block (14.5454 ns)
   * - axil_rst_n
     - in
     - 1
     - async
     - control-domain reset, active low
   * - s_axis_tdata
     - in
     - 32
     - pkt_clk
     - ingress data
   * - s_axis_tvalid
     - in
     - 1
     - pkt_clk
     - ingress valid
   * - s_axis_tlast
     - in
     - 1
     - pkt_clk
     - last beat of a packet
   * - s_axis_tready
     - out
     - 1
     - pkt_clk
     - ingress ready
   * - duc_data
     - out
     - 32
     - core_clk
     - composite sample, I in [31:16] and Q in [15:0]
   * - duc_valid
     - out
     - 1
     - core_clk
     - composite sample strobe, one cycle in six
   * - s_axil_awaddr
     - in
     - 12
     - axil_clk
     - write address
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1
     - axil_clk
     - write address handshake
   * - s_axil_wdata
     - in
     - 32
     - axil_clk
     - write data
   * - s_axil_wstrb
     - in
     - 4
     - axil_clk
     - write byte strobes
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1
     - axil_clk
     - write data handshake
   * - s_axil_bresp
     - out
     - 2
     - axil_clk
     - write response
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1
     - axil_clk
     - write response handshake
   * - s_axil_araddr
     - in
     - 12
     - axil_clk
     - read address
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1
     - axil_clk
     - read address handshake
   * - s_axil_rdata
     - out
     - 32
     - axil_clk
     - read data
   * - s_axil_rresp
     - out
     - 2
     - axil_clk
     - read response
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1
     - axil_clk
     - read data handshake
   * - irq
     - out
     - 1
     - axil_clk
     - interrupt, active high level
   * - scan_en
     - in
     - 1
     - shift clocks
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - test mode, 0 in function
   * - scan_in
     - in
     - 8
     - shift clocks
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - shift clocks
     - scan chain outputs, driven low in the RTL until chains are stitched

Every output is driven by a register. In function test_mode and scan_en are 0.

Clocks
------

axil_clk is made outside the block by dividing core_clk by 2. Its rising edge reaches its pin between
0 and 0.6 ns after the matching rising edge of core_clk reaches its pin, at every corner. pkt_clk has
no phase relation to the other two.

Packet format
-------------

A packet is two header beats followed by its samples, one per beat. s_axis_tlast is high on the last
sample beat and on no other beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [31:28]
     - packet code, 4'hA
   * - 0
     - [27:19]
     - reserved, 0
   * - 0
     - [18:16]
     - carrier, 0 to N_CARRIERS-1
   * - 0
     - [15:8]
     - reserved, 0
   * - 0
     - [7:0]
     - sample count minus one (1 to 256 samples)
   * - 1
     - [31:0]
     - timestamp, in rotations of the time counter
   * - 2 to count+1
     - [31:16], [15:0]
     - I and Q, 16-bit two's complement

A packet is malformed when beat 0 has another code, a nonzero reserved bit or a carrier of N_CARRIERS
or more, when tlast is high on beat 0 or 1, or when tlast comes before or after the last sample beat
that the count gives. A malformed packet is discarded up to and including the next beat with tlast
high. Nothing of it is played, the MALFORMED counter increments and EVENTS.MALFORMED is set. A packet
that is too long is known as malformed at its sample beat count+1, so its discard covers the beats up
to the next tlast.

Flow control
------------

The ingress accepts a beat when s_axis_tvalid and s_axis_tready are both high at a rising edge of
pkt_clk. s_axis_tready is low:

- while the packet domain or the core is in reset, or is about to enter reset (section Resets);
- from the first sample beat of a packet until its carrier has a free descriptor and room in its
  buffer for the whole packet;
- while a memory test runs, from the end of the packet in flight until the test has finished;
- in a few further cycles of the ingress's own pipeline, which the packet engine must allow for.

Each carrier has a buffer of 512 samples and two descriptors for packets that wait to play, besides
the packet that plays. Buffer space is taken when a packet arrives and returned when it has finished
playing or is discarded. A packet for a carrier whose two descriptors are both taken, or whose buffer
has too little room, waits at its first sample beat. Because the stream is shared, it holds up the
packets of every other carrier behind it.

The aggregate ingress rate is at most 100 M samples/s.

Packets and playout
-------------------

The time counter is 32 bits wide and counts rotations. A rotation is six core cycles, in which the
datapath visits carriers 0 to 5 once each, so one rotation is one composite sample period (43.64 ns).
All six visits of a rotation see the same counter value, called tau below.

A packet with timestamp T for carrier c is due in a rotation when tau - T, taken modulo 2^32, is less
than 2^31. The packet is late when that difference also exceeds WINDOW, and early when T - tau
(modulo 2^32) lies between WINDOW+1 and 2^31-1.

- A carrier that plays nothing starts its oldest waiting packet at its first visit in a rotation in
  which the packet is due, counting only visits after the one at which the packet became visible to
  the scheduler (the first word is fetched at that visit). If the packet is late by then, it is
  discarded instead, EVENTS.LATE[c] is set and its buffer space is returned.
- When the last sample of the playing packet has entered the interpolator's history and the next
  packet is neither early nor late, the next packet follows without a gap. The rate loop then takes
  tau - T of the next packet as its timing error.
- When the next packet is early, the carrier stops playing and starts it when it is due. When it is
  late, it is discarded as above and the carrier stops, without UNDERFLOW. A packet behind it is
  judged at the carrier's next visit.
- When the playing packet ends and no packet waits, the carrier stops playing, and EVENTS.UNDERFLOW[c]
  is set.
- Until the time counter has been written after a core reset, the scheduler discards every packet
  that it would start or follow with, as late.

Each carrier feeds its samples into a cubic Farrow interpolator at the rate that its step sets. A
carrier that plays nothing feeds zeros instead, so its output decays to zero within four input
samples. The Lavenham-MCC specification, section Datapath, gives the arithmetic bit by bit. At a start
from idle the interpolation phase and the NCO phase are set to zero, while the history, trim and
integrator keep their values. A packet that starts from idle after its carrier's output has decayed
to zero therefore gives an output that is fixed by its samples and the configuration alone.

Composite output
----------------

While the core is out of reset, duc_valid is high for one cycle in every six, and duc_data carries the
saturated sum of the six carriers of one rotation. duc_data holds its value between strobes. Carriers
that play nothing contribute zero. The first composite samples after a core reset are zero. While the
core is in reset duc_valid is low.

Register map
------------

Registers are 32 bits wide. Address bits [1:0] are ignored. Byte strobes select which bytes of a
register a write changes, for write-one-to-clear and command bits as well. A write to a read-only
register changes nothing and gets OKAY. An address that is not in the map reads as zero and gets
SLVERR (2'b10) for reads and writes. Reset values apply after axil_rst_n.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C4D4343
     - block identifier
   * - 0x004
     - BUILD
     - RO
     - 0x16 (revision 1), 0x06 (release 1.2)
     - [3:0] N_CARRIERS, [7:4] REVISION
   * - 0x008
     - ENABLE
     - RW
     - 0
     - [N_CARRIERS-1:0] carrier enables
   * - 0x00C
     - STATUS
     - RO
     -
     - [0] CORE_READY, [1] PKT_READY, [2] TIME_VALID, [3] MBIST_BUSY
   * - 0x010
     - EVENTS
     - W1C
     - 0
     - [5:0] UNDERFLOW, [13:8] LATE, [21:16] CLAMP, [24] MALFORMED, [25] SATURATED, [26] MBIST_DONE,
       [27] MBIST_REFUSED, [28] DROPPED
   * - 0x014
     - IRQ_MASK
     - RW
     - 0
     - same bits as EVENTS
   * - 0x018
     - TIME
     - RW
     - 0
     - [31:0] time counter; a write loads it
   * - 0x01C
     - WINDOW
     - RW
     - 0xC0 (revision 1), 0x40 (release 1.2)
     - [15:0] playout window in rotations
   * - 0x020
     - MBIST_CONTROL
     - RW
     - 0
     - [0] START (write 1 to start, reads 0), [1] DIAGNOSTIC
   * - 0x024
     - MBIST_STATUS
     - RO
     - 0
     - [0] BUSY, [1] DONE, [27:16] FAIL, one bit per macro
   * - 0x028
     - PACKETS
     - RO
     - 0
     - [15:0] packets accepted into a buffer
   * - 0x02C
     - MALFORMED
     - RO
     - 0
     - [15:0] malformed packets
   * - 0x030
     - DROPPED
     - RO
     - 0
     - [15:0] packets discarded by the ingress
   * - 0x100 + 0x10 c
     - FREQ[c]
     - RW
     - 0
     - [31:0] NCO frequency word, in 2^-32 cycles per rotation
   * - 0x104 + 0x10 c
     - STEP[c]
     - RW
     - 0
     - [24:0] nominal step, unsigned with 24 fraction bits, held at most 0xFC0000
   * - 0x108 + 0x10 c
     - GAIN[c]
     - RW
     - 0
     - [15:0] gain, two's complement with 15 fraction bits
   * - 0x10C + 0x10 c
     - LOOP[c]
     - RW
     - 0
     - [3:0] KP, [11:8] KI, [16] LOOP_ENABLE
   * - 0x200 + 0x10 c
     - TRIM[c]
     - RO
     - 0
     - [31:0] step trim, two's complement, in 2^-24
   * - 0x204 + 0x10 c
     - STATE[c]
     - RO
     - 0
     - [0] PLAYING, [2:1] packets waiting (0 to 2)

Fields not listed read as zero. c runs from 0 to N_CARRIERS-1; the addresses of carriers at
N_CARRIERS or above are not in the map.

ID reads as the ASCII characters LMCC. BUILD.REVISION tells the two revisions of the block apart: it
reads 1 on revision 1 (release 1.3) and 0 on release 1.2. Revision 1 also resets WINDOW to 0xC0 (192
rotations, 8.38 us) instead of 0x40, so that a packet up to 8 us late still plays before software has
written WINDOW. Nothing else differs between the two.

STATUS.CORE_READY and PKT_READY are 1 while the core and the
packet domain are out of reset and not about to enter it. TIME_VALID is 1 once TIME has been written
since the last core reset.

A write of a STEP value above 0xFC0000 (1.0 less the trim range of 2^-6) stores 0xFC0000.

While the core is in reset, STATUS.TIME_VALID and MBIST_BUSY, TIME, MBIST_STATUS, TRIM and STATE read as
zero.

Events and interrupt
--------------------

EVENTS bits are set by the hardware and cleared by writing 1. irq is high while any bit of EVENTS and
IRQ_MASK is set in both. The events are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - UNDERFLOW[c]
     - carrier c finished a packet with no packet waiting
   * - LATE[c]
     - carrier c discarded a late packet, or a packet before TIME was written
   * - CLAMP[c]
     - carrier c's rate loop reached the trim limit
   * - MALFORMED
     - the ingress discarded a malformed packet
   * - SATURATED
     - a composite sample was clipped to 16 bits
   * - MBIST_DONE
     - a memory test finished
   * - MBIST_REFUSED
     - a START was written while a carrier was enabled or a test was running
   * - DROPPED
     - the ingress discarded a packet because its carrier was disabled, a memory test was pending, or
       a reset interrupted it

Counters PACKETS, MALFORMED and DROPPED count in the packet domain and wrap at 2^16.

Configuration and timing of changes
-----------------------------------

A write to FREQ, STEP, GAIN or LOOP takes effect at the carrier's next visit after the write
completes, and never inside a visit. A carrier is enabled and disabled through ENABLE:

- Disabling a carrier makes it stop at its next visit. Its waiting packets are discarded, its buffer
  space is returned, and its history, interpolation phase, NCO phase, trim and integrator are
  cleared. Its output is zero from that visit on.
- The ingress samples the enable of a packet's carrier at beat 0. A packet whose carrier was disabled
  then is discarded up to its tlast, counted in DROPPED and flagged in EVENTS.DROPPED. A packet whose
  carrier is disabled after beat 0 is received in full, also while it waits for room, and is then
  discarded by the scheduler. Disabling a carrier thus returns its space and never stalls the ingress
  for good.
- Enabling a carrier lets the ingress and scheduler take its packets from the next packet on.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read of one register accepted in the same cycle
     - the read returns the value from before the write
   * - write of 1 to an EVENTS bit in the cycle that the hardware sets it
     - the bit stays set
   * - write to TIME while packets wait
     - each waiting packet is judged against the new time at its next visit, and may start, wait or
       be discarded as late
   * - write to TIME while a packet plays
     - the packet plays on; the new time applies at its next boundary
   * - carrier disabled in mid-packet, at the ingress or while playing
     - see the list above
   * - packet for a carrier whose two descriptors are taken
     - the ingress waits at its first sample beat and holds up all carriers
   * - START of a memory test during traffic
     - refused while any carrier is enabled; see section Memory test
   * - write of the same register twice before a visit
     - the last value applies
   * - AW and W channels presented in different cycles
     - the write is done once both have been accepted; their order is free

Memory test
-----------

A write of MBIST_CONTROL with START set begins a March C- test of all twelve macros, provided that
ENABLE is zero and no test runs. Otherwise the write sets EVENTS.MBIST_REFUSED and starts nothing. The
test then waits for the ingress to finish the packet in flight, which it discards since no carrier is
enabled, and to hold s_axis_tready low. It writes and reads every word of every macro through their
test pins, with one access per macro in every eighth core cycle, and takes about 20,500 core cycles
(150 us). During the test MBIST_STATUS.BUSY is 1. At its end BUSY falls, DONE and EVENTS.MBIST_DONE
are set, FAIL holds one bit per macro that returned a wrong word, every carrier buffer is empty and
the ingress takes packets again. DONE and FAIL keep their values until the next START. With
DIAGNOSTIC set, the test expects the inverse of every word, so every FAIL bit of a working macro is
set.

Macro 2c holds samples 0 to 255 of carrier c's buffer and macro 2c+1 samples 256 to 511.

Resets
------

Each domain has its own reset input. A reset input must be held low for at least 40 cycles of its
own clock (291 ns for core_rst_n, 320 ns for pkt_rst_n, 582 ns for axil_rst_n), with all clocks
running. Before a domain enters reset, it tells the other domains, which stop every transfer with it,
so that no port accepts a transfer while the logic behind it is in reset or about to enter it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - core_rst_n
     - duc_valid falls and stays low. The time counter clears and TIME_VALID falls. Every carrier stops
       and every buffer and descriptor empties. s_axis_tready is low until the core is out of reset.
       A packet that the reset interrupts is discarded up to its tlast and counted in DROPPED. The
       registers keep their values, and the core-side fields read as in section Register map.
   * - pkt_rst_n
     - s_axis_tready falls. Every carrier stops, and every buffer and descriptor empties. After the
       reset the ingress discards every beat up to and including the first beat with tlast high,
       because a packet may have been interrupted. The packet engine can send a one-beat packet with
       tlast to end this at once. The counters PACKETS, MALFORMED and DROPPED clear.
   * - axil_rst_n
     - the AXI4-Lite slave drops every ready and valid and forgets a transfer in progress. Every
       register takes its reset value, so every carrier is disabled. The core stops every carrier
       before the registers clear. A memory test in progress runs to its end.

The core starts duc_valid again, and the ingress raises s_axis_tready, only once both the core and
the packet domain are out of reset. An access in the first cycle after a reset input rises is held
off until the domain is out of reset, which takes a few cycles of its clock.
