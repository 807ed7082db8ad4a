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
     - composite sample strobe, one cycle a rotation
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
- from a memory test's request until the test has finished, except that it is high in every other
  cycle until the tlast of the packet in flight, whose remaining beats the ingress takes and discards;
- in a few further cycles of the ingress's own pipeline, which the packet engine must allow for.

Each carrier has a buffer of 512 samples and two descriptors for packets that wait to play, besides
the packet that plays. Buffer space is taken when a packet arrives and returned when it has finished
playing or is discarded. A packet for a carrier whose two descriptors are both taken, or whose buffer
has too little room, waits at its first sample beat. Because the stream is shared, it holds up the
packets of every other carrier behind it.

The aggregate ingress rate is at most 100 M samples/s.

Packets and playout
-------------------

The time counter is 32 bits wide and counts rotations. A rotation is max(6, N_CARRIERS) core cycles,
in which the datapath visits every carrier once, so one rotation is one composite sample period. All
visits of a rotation see the same counter value, called tau below. Times in this document are for six
carriers, with a rotation of 43.64 ns.

A packet with timestamp T for carrier c is due in a rotation when tau - T, taken modulo 2^32, is less
than 2^31. The packet is late when that difference also exceeds WINDOW, and early when T - tau
(modulo 2^32) lies between WINDOW+1 and 2^31-1.

- A carrier that plays nothing fetches the first word of its oldest waiting packet at the first visit
  that sees the packet. If the packet is due at that visit and the effective step (STEP plus trim) is
  below 1.0, the carrier starts it there. Otherwise it starts the packet at its first later visit in
  a rotation in which the packet is due. At an effective step of 1.0 the start visit takes the first
  sample into the history at once, so it always comes after the fetching visit. A packet that is late
  at any of these visits is discarded instead, EVENTS.LATE[c] is set and its buffer space is returned.
  Every late discard also clears the carrier's trim and integrator (TRIM[c] reads 0) from its next
  visit on.
- When the last sample of the playing packet has entered the interpolator's history and the next
  packet is neither early nor late, the next packet follows without a gap. The rate loop then takes
  tau - T of the next packet as its timing error.
- When the next packet is early, the carrier stops playing and starts it when it is due. When it is
  late, it is discarded as above and the carrier stops, without UNDERFLOW. From the carrier's next
  visit on, a packet behind it is taken as by any carrier that plays nothing, so at an effective step
  of 1.0 it starts two visits after the discard at the earliest.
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

Once started (section Resets), duc_valid is high for one cycle in every rotation, and duc_data
carries the saturated sum of all N_CARRIERS carriers of that rotation. duc_data holds its value between
strobes. Carriers that play nothing contribute zero. The first composite samples after a core reset
are zero. While the core is in reset duc_valid is low.

Register map
------------

Registers are 32 bits wide. Address bits [1:0] are ignored. Byte strobes select which bytes of a
register a write changes, for write-one-to-clear and command bits as well. A write to a read-only
register changes nothing and gets OKAY. An address that is not in the map reads as zero and gets
SLVERR (2'b10) for reads and writes. Reset values apply after axil_rst_n, except that TIME, STATUS,
MBIST_STATUS, TRIM and STATE follow the core, and PACKETS, MALFORMED and DROPPED the packet domain.
After a control reset alone the time counter counts on, TIME_VALID stays 1 and the counters continue.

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
     - 0x26 (revision 2), 0x16 (revision 1), 0x06 (release 1.2)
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
     - [c] UNDERFLOW[c], [8+c] LATE[c], [16+c] CLAMP[c], [24] MALFORMED, [25] SATURATED,
       [26] MBIST_DONE, [27] MBIST_REFUSED, [28] DROPPED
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
     - 0xC0 (revisions 1 and 2), 0x40 (release 1.2)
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
     - [0] BUSY, [1] DONE, [16+m] FAIL of macro m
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

Fields not listed read as zero. c runs from 0 to N_CARRIERS-1 and m from 0 to 2 N_CARRIERS - 1, so
the fields keep these places for N_CARRIERS up to 8. The addresses of carriers at N_CARRIERS or above
are not in the map.

ID reads as the ASCII characters LMCC. BUILD.REVISION tells the revisions of the block apart. It reads
2 on revision 2, which this document describes, 1 on revision 1 (release 1.3) and 0 on release 1.2.
Revisions 1 and 2 reset WINDOW to 0xC0 (192 rotations, 8.38 us) instead of 0x40, so that a packet up
to 8 us late still plays before software has written WINDOW. Revision 2 has the registers of revision
1. Revision 1 and release 1.2 differ from this document in six behaviours: a short disable can leave
waiting packets that play later, a carrier enabled during a memory test can play the test's words,
STEP plus trim at or below zero holds a carrier still, the composite leaves out carriers 6 and 7 at
eight carriers, a STATE read can mix two states, and a counter read during a packet reset can return a
torn count.

STATUS.CORE_READY and PKT_READY are 1 while the core and the
packet domain are out of reset and not about to enter it. TIME_VALID is 1 once TIME has been written
since the last core reset. A write of TIME, or a START, while CORE_READY reads 0 may be lost, and a
lost START sets no event, so software must wait for CORE_READY before either.

A write of STEP ignores bits 31 to 25 of the word. Its byte strobes apply first, and a result above
0xFC0000 (1.0 less the trim range of 2^-6) stores 0xFC0000. A carrier whose STEP plus trim is below
0x1000 plays at a step of 0x1000 (2^-12 of a sample a visit), so no STEP or LOOP value holds a
carrier still.

STATE takes PLAYING and the waiting count in the same core cycle, 1 to 3 core cycles after the
carrier's visit, and never while a change made by the visit is still reaching the carrier's queue. A
read therefore shows the state just before a visit's change or just after it, never a mix. Written as
(PLAYING, waiting), a start from idle takes STATE from (0, n) to (1, n-1), a follow at a boundary from
(1, n) to (1, n-1), a late discard at a boundary from (1, n) to (0, n-1) and an underflow from (1, 0)
to (0, 0). A disable takes it from (p, n) to (0, 0) at the visit, a packet-domain announce at once.

While the core is in reset or about to enter it, STATUS.TIME_VALID and MBIST_BUSY, TIME, MBIST_STATUS,
TRIM and STATE read as zero.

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
     - the ingress discarded a packet because its carrier was disabled, a memory test was requested,
       or a reset interrupted it

Counters PACKETS, MALFORMED and DROPPED count in the packet domain and wrap at 2^16. A packet counts
in PACKETS when its last sample beat is taken, and a packet found malformed after its admission counts
in MALFORMED only. A packet that the ingress drops counts in DROPPED only, because the rest of its beats
is discarded unchecked.

Configuration and timing of changes
-----------------------------------

A write to FREQ, STEP, GAIN or LOOP takes effect at the carrier's next visit after the write
completes, and never inside a visit. A carrier is enabled and disabled through ENABLE:

- A visit that finds a carrier disabled stops it. The carrier is disabled while its ENABLE bit is 0,
  while the control domain is announced or in reset, and from a memory test's START to its end. The
  playing packet and every packet whose descriptor has reached the core by the cycle after the visit
  are discarded. They never play, even if the carrier is enabled again at its next visit, STATE
  counts none of them from that visit on, and they set no event. Their buffer space returns one
  packet per visit, so all of it is back within three visits, or four if the release of a late
  discard is still waiting. Until then a new packet for the carrier can wait at its first sample
  beat for up to about four rotations. The carrier's history, interpolation phase, NCO phase, trim
  and integrator are cleared, and its output is zero from that visit on.
- The ingress samples the enable of a packet's carrier at beat 0, after the checks of beat 0 in
  section Packet format. A packet whose carrier was disabled then is discarded up to its tlast, counts
  in DROPPED alone, whatever its length, and is flagged in EVENTS.DROPPED. A packet whose carrier is
  disabled after beat 0 is received in full, also while it waits for room. Its descriptor reaches the
  core a few cycles after its last beat is taken. If a visit finds the carrier disabled from then
  until the packet starts, the packet is discarded as above. Otherwise it plays as any other packet,
  also when the carrier was disabled and enabled again while the packet arrived. Disabling a carrier
  thus returns its space and never stalls the ingress for good.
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
   * - ENABLE bit written 0 and back to 1 before a visit of the carrier has seen the 0
     - the carrier plays on and keeps its packets. A packet whose beat 0 the ingress takes meanwhile
       can be dropped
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
ENABLE is zero and no test runs. Otherwise the write sets EVENTS.MBIST_REFUSED and starts nothing.
Every write of MBIST_CONTROL stores DIAGNOSTIC, also one whose START is refused. The test then waits
for the ingress to end the packet in flight and to hold s_axis_tready low. Once the ingress has seen
the test's request it commits no packet. The packet in flight is discarded up to its tlast, whatever
ENABLE holds, and counted once in DROPPED with EVENTS.DROPPED set (in MALFORMED if its beat 0 fails
the checks of section Packet format). A packet whose last beat the ingress took before it saw the
request counts in PACKETS and is discarded by the test without playing. The test writes and reads
every word of every macro through their test pins, with one access per macro in every eighth core
cycle, and takes about 20,500 core cycles (150 us). During the test MBIST_STATUS.BUSY is 1. At its end
BUSY falls, DONE and EVENTS.MBIST_DONE are set, FAIL holds one bit per macro that returned a wrong
word, every carrier buffer is empty and the ingress takes packets again. DONE and FAIL keep their
values until the next START or core reset. A core reset clears BUSY, DONE and FAIL, and a test that it
cuts short ends without DONE or EVENTS.MBIST_DONE. A control reset keeps all three, and a test in
progress still ends with DONE, and with EVENTS.MBIST_DONE unless it ends while the control domain is
in reset. With DIAGNOSTIC set, the test expects the inverse of every word, so every FAIL bit of a
working macro is set. A test takes DIAGNOSTIC at its START, so a later write of it, or a control reset,
changes only the next test.

A carrier that software enables during the test stays disabled until the test ends (section
Configuration and timing of changes), so it plays nothing, contributes zero and reads 0 in STATE. The
ENABLE write is stored and takes effect at the carrier's first visit after the test. The carrier's
first packet is then the first one that the ingress takes after the test, if the carrier is enabled
at that packet's beat 0.

Macro 2c holds samples 0 to 255 of carrier c's buffer and macro 2c+1 samples 256 to 511.

Resets
------

Each domain has its own reset input. A reset input must be held low for at least 40 cycles of its
own clock (291 ns for core_rst_n, 320 ns for pkt_rst_n, 582 ns for axil_rst_n), with all clocks
running. Before a domain enters reset, it tells the other domains (the control domain tells the core
alone), which stop every transfer with it, so that no port accepts a transfer while the logic behind it
is in reset or about to enter it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - core_rst_n
     - duc_valid falls and stays low, and duc_data clears to zero without a strobe. The time counter
       clears and then counts on from zero. TIME_VALID falls and stays 0 until TIME is written. Every
       carrier stops and every buffer and descriptor empties. s_axis_tready is low until the core is
       out of reset. A packet that the reset interrupts is discarded up to its tlast and counted in
       DROPPED. MBIST_STATUS clears, and a memory test in progress ends without DONE or
       EVENTS.MBIST_DONE. Registers other than TIME, STATUS, MBIST_STATUS, TRIM and STATE keep their
       values, and those five read as in section Register map.
   * - pkt_rst_n
     - s_axis_tready falls. Every carrier stops, and every buffer and descriptor empties. After the
       reset the ingress discards every beat up to and including the first beat with tlast high,
       because a packet may have been interrupted. The packet engine can send a one-beat packet with
       tlast to end this at once. The counters PACKETS, MALFORMED and DROPPED clear. Until
       STATUS.PKT_READY reads 1 again, reads of them return their counts from before the reset, and
       the cleared counts from then on.
   * - axil_rst_n
     - the AXI4-Lite slave drops every ready and valid and forgets a transfer in progress. The
       registers take their reset values (section Register map), so every carrier is disabled. The core
       stops every carrier before the registers clear. The ingress has no control announce and takes
       the cleared enables two or three packet cycles after the registers clear. A packet whose beat 0
       arrives before then, up to about 180 ns after axil_rst_n falls, is received and counted in
       PACKETS. The core discards it, unless software enables its carrier again before its descriptor
       reaches the core (section Configuration and timing of changes). A memory test in progress runs
       to its end, and MBIST_STATUS keeps its value.

After a core reset, duc_valid starts again once the packet domain is out of reset as well, and a
packet reset alone does not stop duc_valid. The ingress raises s_axis_tready only once both the core
and the packet domain are out of reset. An access in the first cycle after a reset input rises is held
off until the domain is out of reset, which takes a few cycles of its clock.
