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

The datapath works on one carrier visit per core cycle. Carrier c is visited in the cycle of slot c
of each rotation. The arithmetic below is exact: the reference model follows it bit for bit, and the
RTL must give the same composite samples.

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
     - 0 to 1.0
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
2. Phase step. The effective step is ``s = min(max(STEP + trim, 0), 2^24)``, then
   ``acc = mu + s``. When acc is 2^24 or more, the visit advances, and mu becomes ``acc - 2^24``;
   otherwise mu becomes acc.
3. History. When the visit advances, the history shifts by one: h0 takes h1, h1 takes h2, h2 takes
   h3, and h3 takes the next sample of the playing packet, or zero if the carrier plays nothing. If
   that was the packet's last sample, the boundary of the interface document's section Packets and
   playout follows in this visit, and the rate loop updates if the next packet follows.
4. Interpolation of I and Q with the new history and the new mu.
5. Rotation of the interpolated sample by theta; theta then advances by FREQ modulo 2^32.
6. Gain.

A carrier that is disabled, or any carrier while the control domain is in reset, contributes zero and
has its state cleared (history, mu, theta, trim, integrator and playout). So does every slot at or
above N_CARRIERS.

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

The summer adds the six scaled samples of one rotation in 21 bits per rail and saturates each rail
once, to -32768 to 32767. A clipped rail sets EVENTS.SATURATED. duc_data is {I, Q} of the saturated
sum.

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
exceeds 1.0, so a visit consumes at most one input sample. While LOOP_ENABLE is 0, trim and the
integrator are zero and the loop does not update.
