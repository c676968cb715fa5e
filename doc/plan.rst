Sorrento-STR specification
==========================

Sorrento-STR is the symbol timing recovery slice of a DVB-S2X gateway demodulator. It takes four
complex samples per clock from the channelizer at 1.1 GHz (4.4 GS/s), estimates the symbol timing
of every 64-clock block with the square-law method, and interpolates up to two symbols per clock
from buffered samples with that block's own estimate. The block is one flat ASAP7 design with
twelve fakeram7_64x21 macros, about 50,000 placed instances, full scan, at-speed memory BIST and
an IEEE 1149.1 TAP.

The estimator, the table arctangent, the smoothing and the slip handling follow the quadrature
clock synchronizer of "FPGA-based digital receivers for narrowband signals" (Electronic
Engineering, February 1999), sections "Clock recovery" and "Interpolators". Its linear
interpolator and 8-bit words are replaced here by a 32-phase polyphase filter of INTERP_TAPS taps
(6, chosen from the first synthesis) and 10-bit samples.

The Python reference model in ``model/`` is the bit-exact statement of every rounding in this
document. Where the two disagree, the disagreement is a fault to be fixed in one of them.

Data flow
---------

.. code-block:: text

   s_axis -> input register -+-> prefilter -> squarer -> correlator -> phase estimator --+
                             |                                                           |
                             +-> sample buffer (12 SRAMs) -> sample window -> interpolators -> m_axis
                                                                  ^
                                                  timing accumulator <-- estimate packet

Every clock after the end of reset carries one input word of four samples, whether
``s_axis_tvalid`` is high or not. Words are numbered from 0, the first word taken after reset.
Block n holds words 64n to 64n+63, so the sample index of lane k in word w is m = 4w + k.

Each word is written to the buffer with its valid bit. In parallel the estimator path sees the
same samples, with invalid words forced to zero, and produces one estimate packet per block. The
read side runs a fixed distance behind the write side and feeds a sample window. The timing
accumulator walks the read words one per clock, places zero, one or two symbols in each, and the
two interpolators compute them from the window.

Sample and symbol formats
~~~~~~~~~~~~~~~~~~~~~~~~~

- Samples are 10-bit two's complement I and Q. Lane k of a word is ``s_axis_tdata[20k+19:20k]``
  with I in the low 10 bits. Lane 0 is the earliest sample.
- Symbols are 12-bit two's complement I and Q. Symbol 0 (the earlier one) is
  ``m_axis_tdata[23:0]`` and symbol 1 is ``m_axis_tdata[47:24]``, I in the low 12 bits.
- Positions are signed fixed point with 4 integer and 20 fraction bits (4.20), in samples.
- The rate ratio R is unsigned 4.20 (``RATE`` register), in samples per symbol.
- Angles are 16-bit fractions of a turn (2^-16 turn per LSB).
- Signals are expected near 300 LSB peak, set by the channelizer's gain. Below that, the floors of
  the squarer and of the smoothing add timing error. In the model (16APSK, ``GAIN`` 4, R = 4) the
  mean symbol position error is -0.005 sample at 300 LSB peak, -0.024 at 100 LSB and -0.15 at
  50 LSB, against the tolerance of 1/16 sample (run record estimator-1).

Estimator path
--------------

Input forcing
~~~~~~~~~~~~~

A word with ``s_axis_tvalid`` low enters the estimator as four zero samples. AXI4-Stream lets
``tdata`` take any value in such a cycle, so without the forcing a gap would move the estimate of
its block and, through the smoothing, of later blocks. Samples before word 0 are zero.

Prefilter
~~~~~~~~~

Each of the eight sample streams (four lanes, I and Q) passes through the same fixed symmetric
7-tap filter. With x[m] the forced input and h = (-1, 0, 3, 4, 3, 0, -1):

.. math::

   y[m] = \left\lfloor \frac{1}{16} \sum_{i=0}^{6} h_i \, x[m-i] \right\rfloor

The sum fits 14 bits and y fits 10 bits (the magnitude of y is at most 384). The filter is causal, so its
output lags the input by 3 samples. Lane k of word w needs samples back to 4w + k - 6, which
reach into word w - 2 for lanes 0 and 1.

Squarer
~~~~~~~

.. math::

   p[m] = \left\lfloor \frac{y_I[m]^2 + y_Q[m]^2}{16} \right\rfloor

p is unsigned 16 bits. Squaring adds no sample delay.

Correlator
~~~~~~~~~~

At four samples per symbol the symbol-rate line is 1, -j, -1, +j, so the block sum needs only
adds. For block n:

.. math::

   X_{re} = \sum_{w=64n}^{64n+63} (p[4w] - p[4w+2]) \qquad
   X_{im} = \sum_{w=64n}^{64n+63} (p[4w+3] - p[4w+1])

Both sums are 23-bit two's complement. Word w is the word whose samples entered the prefilter, so
the pipeline latency of the prefilter and squarer does not move the block boundary.

Phase estimator
~~~~~~~~~~~~~~~

The back end runs once per block on a gated clock. All steps below are exact integer operations,
``>>>`` is an arithmetic shift (floor) and results wrap to the stated width.

Configuration values in force for block n are those applied at word 64n (see Configuration). From
the rate R (``RATE``, raw integer r = R x 2^20) the estimator derives, once per new rate:

.. math::

   q = \left\lfloor 2^{46} / r \right\rfloor, \quad
   d = q - 2^{24}, \quad
   \psi = d >>> 2, \quad
   c = (255\,d) >>> 11

d is 1/R - 1/4 in units of 2^-26 turn per sample (17-bit signed over the accepted range), psi is
the turn of the symbol line over one block (256 d, in 2^-16 turn) and c is the turn over half a
block (127.5 d, in 2^-16 turn). A serial divider computes q in at most 30 cycles, well inside the
block in which the new rate is applied.

Besides the smoothing state (sr, si), the estimator keeps an output angle o (24-bit, the angle in
2^-16 turn with 8 fraction bits), the residual turn phi (20-bit signed, in 2^-24 turn per block),
the state's angle from the previous block and a hold count. All are cleared by reset and by a
block whose ``ENABLE`` is low, and phi is also cleared when a block's ``RATE`` differs from the
previous block's. The state is smoothed with ks = min(k, 4), where k is ``GAIN``. A block has a
gap when more than 8 of its words were received with ``s_axis_tvalid`` low. The hold count
restarts at 1 on a gap or when ks is above the previous block's, and otherwise counts blocks up
to 31. The block is settled when the count is above 2^ks. For each block:

1. Scale: xr = X_re >>> 2, xi = X_im >>> 2 (20-bit signed, since the magnitude of X is below 64 x 18,432).
   A coarser scale would let the floors of steps 2 and 3 build up a bias of about 2^ks LSB in the
   smoothed vector, which grows into a timing bias for weak signals.
2. Turn the state (sr, si), 20-bit signed, by u = psi + (phi >>> 8) with 14 CORDIC iterations. The
   working values are 22-bit signed, starting at x = sr, y = si, z = u. For i = 0 to 13, with
   A = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1): if z >= 0 then
   x, y, z = x - (y >>> i), y + (x >>> i), z - A_i, else x, y, z = x + (y >>> i), y - (x >>> i),
   z + A_i. Then remove the CORDIC gain with
   g(v) = (v >>> 1) + (v >>> 3) - (v >>> 6) - (v >>> 9) - (v >>> 13) - (v >>> 15), giving
   sr' = g(x) and si' = g(y), truncated to 20 bits.
3. Smooth: sr = sr' + ((xr - sr') >>> ks) and si = si' + ((xi - si') >>> ks). If the block's
   configuration has ``ENABLE`` low, the state is cleared to zero instead and the block's packet
   is marked invalid.
4. Table arctangent a = atan2(si, sr) in 2^-16 turn. With ax = abs(sr) and ay = abs(si), let big and
   small be the larger and smaller of the two (swapped when ay > ax). q7 = 0 if big is 0, else
   floor(128 small / big), which is 0 to 128. t = T[q7] with
   T[j] = round(2^16 atan(j/128) / (2 pi)), so T[128] = 8192. Then t = 16384 - t if swapped,
   t = 32768 - t if sr < 0, t = 65536 - t if si < 0, and a = t mod 65536.
   Output angle: with p = (o + (u << 8)) mod 2^24 and e = wrap24((a << 8) - p),
   o = (p + (e >>> s)) mod 2^24, where s = k in a settled block above k = 4 and 0 otherwise or on
   the first block after a clear (so o = a << 8 there). Above k = 4, a block with a gap, other
   than the first after a clear, leaves o = p.
5. Timing fraction F = (c + (phi >>> 9) - (o >> 8)) mod 65536, the first symbol's position in the block
   as a fraction of a symbol. The line drifts against the fixed quarter-rate reference through the
   block, so the phase of the block sum belongs to its middle: the half-block turn c + (phi >>> 9)
   moves it to the block's first sample.
6. Symbol length rs = r - (phi >>> 8) and position pos = ((F rs) >> 16) - 3 x 2^20, a 4.20 value
   from -3 to just over 1. The 3 samples are the prefilter delay.
7. The packet for block n is (pos, rs, valid). valid is the block's ``ENABLE``, and the position
   of an invalid packet is never used.
8. Residual turn. If the block is settled, the state is nonzero and the previous block was
   enabled and its state nonzero, the pull m = wrap16(a - a_prev - u) is added as
   phi = sat(phi + ((m << 8) >>> max(k + 2, 6))), where sat limits to -2^19 and 2^19 - 1.

The block sums turn by the true angle psi + rho every block, where rho = 256 (1/R_true - 1/R) turn
and R_true is the ratio of the channelizer's sample clock to the symbol clock. The two clocks are
not locked, so ``RATE`` can only be nominal and rho is not known. A smoother turned by psi alone
lags rho (2^k - 1) turns, which at 100 ppm and k = 4 is a third of a sample. Steps 2 and 8 form a
second-order loop. The smoothing is its proportional path and phi its integral path, so the lag
settles to zero for any rho inside the range of phi. Steps 4 to 6 use the same turn.

- The vector smoothing stops at ks = 4. A loop on a state smoothed at k = 7 did not pull in
  100 ppm within 3,000 blocks in the model, because the state turns through most of a cycle within
  its own time constant. Above k = 4 the angle is smoothed on with 2^-k instead, along the same
  turn, so the estimate still averages about 2^k blocks. This costs one 24-bit register and two
  adds, where a second vector state for the loop costs about 3,100 cells (run record
  estimator-1).
- The pull m is the state's own step towards the sums, about 2^-ks of the phase error, so the
  integral shift k + 2 gives a damping of about 1 at k = 4 and more above it. Above k = 4 the
  slower integral keeps the noise of phi, which the angle smoothing would add up over 2^k blocks,
  at the level of a fixed turn. Below k = 4 the shift stays at 6, so that a state that follows
  each block closely does not make phi noisy, which a later rise of ``GAIN`` would carry along.
  With ``RATE`` matched the loop raises the spread at k = 4 by 8 to 10% (about 0.7 dB at 12 to
  20 dB), the price of following the clock offset.
- The hold keeps the loop and the angle smoothing off for 2^ks blocks while the state builds up:
  after a clear, so that the first noisy angles do not kick phi, after a rise of ks, and after a
  gap. In a long gap the state decays towards zero and its angle follows the rounding, which would
  otherwise be taken for a turn, and above k = 4 the angle smoothing only turns through it. A few
  invalid words per block, as a bursty source gives, change the sum little and leave the loop
  running.
- Noise without a carrier walks phi towards its limits. A carrier after 400 blocks of noise is
  within the tolerance after about 170 blocks at k = 4 and 2,200 at k = 7 (model).
- phi >>> 8 is in 2^-16 turn per block. At R = 4, rho = -64 x offset turn, so phi saturates at
  2048 x 2^-16 turn, or 488 ppm. We state the range as +-400 ppm of ``RATE``, which covers the
  +-100 ppm of the unlocked clocks with margin. The error is within the tolerance after about
  these numbers of blocks from ``ENABLE`` (model, QPSK near 300 LSB peak):

  .. list-table::
     :header-rows: 1

     * - offset
       - k = 4
       - k = 5
       - k = 6
       - k = 7
     * - 100 ppm
       - 140
       - 400
       - 940
       - 2,220
     * - 400 ppm
       - 210
       - 560
       - 1,270
       - 2,910

  Settling is slower at low SNR. At 3 dB and k = 7 the mean error is still 0.066 sample after
  4,400 blocks at 400 ppm, and with ``RATE`` matched the loop raises the spread from 0.015 to
  0.041 sample (run record estimator-1).

- Step 6 follows from R_true - R = -R^2 (rho / 256) with R^2 taken as 16, which is within 0.8% over
  the accepted range. The packet's rate is therefore the measured symbol length, and the
  accumulator steps at the true symbol rate inside the block as well.
- A ``RATE`` write is taken as the true ratio, so phi restarts from zero on the first block of the
  new rate.
- The CORDIC angle u is at most 15,788 + 2,048 = 17,836 in size, inside the 18,181 that the 14
  angles reach. The pull m is 16-bit and the sum before saturation fits 23 bits.

The model measures the residual error against the unsmoothed estimate and the settled error with
the transmission off ``RATE`` (see Model checks).

The packet of block n must reach the accumulator before the accumulator takes word 64n. That gives
the estimator a budget of 48 cycles from the block's last word at the input register (see Buffer
schedule). An assertion in the accumulator fires if a block starts without its packet.

Accepted rate range
~~~~~~~~~~~~~~~~~~~

The correlator's line is fixed at a quarter of the sample rate, while the symbol line lies at
1/R. Over one block the difference turns 256 (1/R - 1/4) times. At R = 256/65 (3.938) it turns
exactly once and the block sum cancels, and at R = 3.8 it turns 3.4 times and most of the line is
lost. The block therefore accepts only rates whose turn per block is at most a quarter:

.. list-table::
   :header-rows: 1

   * - bound
     - R
     - r (hex)
     - turn per block
   * - lowest
     - 3.98500
     - 0x3FC28F
     - +0.241
   * - nominal
     - 4.00000
     - 0x400000
     - 0
   * - highest
     - 4.01500
     - 0x403D71
     - -0.239

A quarter turn costs at most 1 dB of line amplitude (sinc(0.24) = 0.91). The range is 3,750 ppm
each way, which covers the free-running channelizer clock with a wide margin. The bound holds for
``RATE``. The true ratio may lie up to 400 ppm beyond it (Phase estimator), where the turn reaches
0.267 per block and the line loses 1.0 dB (sinc 0.887). A write of
``RATE`` outside it is refused (see the interface specification).

Timing accumulator
------------------

The accumulator p holds the position of the next symbol in samples, relative to sample 0 of the
word being taken, as a signed 4.20 number. It takes one word per clock. Positions run from about
-R/2 to 3R/2, which needs the signed 4.20 format, not an unsigned one.

Load at a block's first word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the word is the first word of block n, the packet of block n is used:

- If the packet is invalid, the accumulator goes inactive: it places no symbol and p becomes 0.
- Otherwise the candidates pos and pos + R are formed, and the one nearest the running position
  p is loaded. Here and below, R is the packet's symbol length rs (Phase estimator, step 6).
  Exactly: with h = rs >> 1, take pos + R if p - pos > h, and pos otherwise. An inactive
  accumulator has p = 0.

A third candidate, pos - R, would be nearest only if pos - p > h. That never happens, so it is
not formed:

- pos is at most 1.017 samples (step 6 at the highest rate with phi at its limit) and h is at
  least 1.991 samples, so pos - h stays below -0.97.
- p is never negative. Every position P that is stepped is at least -h, because a load of pos
  needs p - pos <= h, pos + R is above 0.98 and any other P is an earlier p. The next position
  P + m R - 4 (see Placement) is therefore at least 0. For m = 0 and m = 1 this follows from
  P >= 4 and P + R >= 4, and for m = 2 from P + 2R - 4 >= 1.5R - 4 > 0.

An assertion in the accumulator fires if a load finds pos - p > h.

When the symbol length R is exactly 4 samples, a slip leaves two symbols or none in the block's
first word (the extra one lies in the words before). At other lengths, ``RATE`` at 4 with a
residual turn included, a counted load can leave one, with no symbol dropped or doubled, so the
slip counter counts loads outside 0 <= P < R, not lost or doubled symbols. Slips are decided against the accumulator's own position, never against the
estimate alone, because the accumulator may already have crossed the symbol boundary that the
estimate now shows. The read pointer never jumps.

The slip counter (16 bits, wrapping) counts loads by an accumulator that was active before the
load and whose loaded position lies outside 0 <= P < R. The candidate pos already includes the
3-sample prefilter delay, so pos + R is the ordinary choice for most timings, and the candidate
that was taken does not tell a slip by itself. Symbols that the accumulator drops or doubles
inside a block at a rate other than 4 are not slips. The lock counter
counts loads whose jump e = loaded - p satisfies abs(e) < 0.5 sample (2^19), saturating at 4, and
returns to 0 on any other load or an invalid packet. Lock is asserted while the counter is 4.

Placement
~~~~~~~~~

With P the position after any load and R the rate of the block that was last loaded:

- symbol A is placed at P if P < 4;
- symbol B is placed at P + R if P + R < 4;
- the next position is P + m R - 4, where m is the number of symbols placed.

For a placed symbol at position s, the base sample is b = floor(s) and the phase is
ph = floor(32 frac(s)), the five fraction bits below the binary point. Symbol A's base is -3 to 3
and symbol B's is 1 to 3, because P >= -R/2 and P + R < 4.

The loop is one 24-bit add and the load mux. P - 4, P + R - 4 and P + 2R - 4 are formed side by side
from constants that change only at a load, and the sign bits select the next value. The load's
candidate choice compares p with pos + h, which the estimator packet supplies ahead of time, and
selects among precomputed candidates, so the load adds no second adder to the loop.

Sample window
-------------

The interpolators have T = ``INTERP_TAPS`` taps (6, 8 or 10; odd counts are not supported). A
symbol with base b and phase ph uses samples b - T/2 + 1 to b + T/2 of the current word's sample
numbering, where sample s lies in word w + floor(s/4).

.. list-table::
   :header-rows: 1

   * - T
     - samples, symbol A
     - samples, symbol B
     - window words
   * - 6
     - -5 to 6
     - -1 to 6
     - w-2 to w+1 (16 samples)
   * - 8
     - -6 to 7
     - -2 to 7
     - w-2 to w+1 (16 samples)
   * - 10
     - -7 to 8
     - -3 to 8
     - w-2 to w+2 (20 samples)

The window therefore holds two words before the current one and one word after it at 6 and 8
taps, and two words after it at 10. The base ranges follow from the accumulator's range
(-R/2 at R = 4.015 gives b = -3). A testbench assertion fires if a selected tap falls outside the
window.

A symbol is valid only when every sample under its T taps is valid, that is, every word that
those samples lie in was received with ``s_axis_tvalid`` high after the end of reset. An invalid
symbol is dropped and never leaves the block. The selection of the T taps from the window is
registered before the multipliers.

Interpolators
-------------

Interpolator 0 computes symbol A and interpolator 1 symbol B. Each is a T-tap, 32-phase
polyphase filter with 12-bit signed coefficients C[ph][i] from a fixed table:

.. math::

   v = \sum_{i=0}^{T-1} C[ph][i] \; x[b - T/2 + 1 + i], \qquad
   \text{out} = \mathrm{sat}_{12}\left( (v + 128) >>> 8 \right)

for I and Q separately. The coefficients of each phase sum to 1024, so the output has the input's
scale with two more fraction bits. The table is generated by the model for the phase centre
mu = (ph + 0.5)/32, because ph truncates the position, and is committed as generated RTL
(``str_coeff_table``).

The pipeline is a registered window select, then six stages: coefficient lookup, radix-4 Booth
partial products kept in carry-save form, two adder-tree stages, one 21-bit carry-propagate add
(with the rounding constant folded into the tree) and saturation. Each stage of interpolator 1 is clock gated by
its own valid bit. The valid bits travel in an ungated shift register beside the data, so a gated
stage never holds a symbol.

Symbol output
~~~~~~~~~~~~~

Valid symbols of one word leave in one beat, in order. A lone symbol is always symbol 0, even
when it is symbol B of its word. ``m_axis_tkeep`` has three bits per symbol (111 for a present
symbol). All data and keep bits of an absent symbol are zero, and the whole beat is zero when
``m_axis_tvalid`` is low. Outputs are registered.

Buffer schedule
---------------

Each lane has three banks of one fakeram7_64x21 (64 words of 21 bits: I in bits 9:0, Q in 19:10,
valid in bit 20). Block n is written to bank n mod 3 at address w mod 64.

Word w is read exactly 64 + D cycles after it is written, with D = 48. The read of word w belongs
to block floor(w/64), which is block n - 1 or n - 2 while block n is written, for any D from 0 to
63. Since banks rotate by three, the read bank never equals the write bank, and the single port of
every macro sees at most one access per cycle. The bench asserts this in every cycle.

D sets the estimator's budget. The accumulator takes word 64n about 64 + D + 5 cycles after the
input register held it (three cycles of SRAM wrapper and two of window alignment), while the
packet of block n is complete 63 + L cycles after word 64n entered, L being the estimator latency.
D = 48 gives L up to 48 with margin. The estimate reaches the interpolators 1 + D + 5 = 54 cycles
after its block's last sample, inside the 64 cycles for which the buffers hold a block.

Each SRAM wrapper registers address, data, write enable and chip enable in front of the macro and
registers read data behind it. The BIST multiplexers sit in front of the input registers, so the
macro pins see only flop outputs and the read path is flop to macro to flop. The macro's
clock-to-output is 218 ps in its typical-only Liberty, derated by 10%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - clk_smp
     - 909 ps (1.1 GHz)
     - datapath, buffer, BIST engine, clk_smp side of the crossings
   * - pclk
     - 5 ns
     - APB registers
   * - tck
     - 20 ns
     - TAP

The three clocks are asynchronous to one another. In the scan modes the tester drives all three
at 10 ns as one synchronous group.

Resets
------

rst_smp_n, presetn and trst_n are active low and asynchronous at the port.

- rst_smp_n and presetn pass through a two-flop synchronizer (``str_sync``) in their own domain.
  The logic uses the synchronized reset synchronously, so the clock must run while reset is held.
  Each must be held low for at least 4 cycles of its own clock and 20 ns, so that the other
  domain sees it.
- trst_n resets the TAP's state register, instruction register and BIST request level directly,
  with TCK parked. Those flops (DFFASRHQNx1) are the only ones with an asynchronous reset. trst_n
  is held off while ``test_mode`` is high.

A reset of one domain alone does the following.

rst_smp_n
   Every clk_smp register but two returns to its reset value. Word numbering restarts, so the
   first word taken after reset is word 0, and symbols in flight are lost. ``m_axis`` still
   registers beats at the first two rising clk_smp edges after rst_smp_n falls, and is zero from
   the third. The slip count's Gray register keeps the old count through the reset and is cleared
   16 cycles after it (see Crossings). The BIST fail flags keep their values until the next BIST
   start, while running and done are cleared, so the status reads them as zero. The request level
   from the TAP is taken as the new edge history, so a request made before or during the reset
   does not start BIST. The clk_smp side of the configuration crossing returns to idle with
   ``ENABLE`` low, and the APB side, which sees the reset state through a synchronizer, sends the
   whole configuration again once the reset has ended. It is applied at block 1 at the specified
   clock rates (the transfer takes under 30 clk_smp cycles).

presetn
   Every pclk register returns to its reset value, including ``RATE``, ``GAIN`` and ``CTRL``. The
   APB side then sends this reset configuration, so the datapath stops placing symbols at the next
   block boundary. A pending transfer is abandoned without a waiting handshake on either side.

trst_n
   The TAP returns to Test-Logic-Reset with IDCODE selected and the BIST request level low. A
   falling request level does nothing in the clk_smp domain, so a TAP reset never starts, stops or
   changes BIST.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - clk_smp 909 ps, pclk 5 ns, tck 20 ns
     - test_mode 0, scan_en 0
   * - bist
     - as func
     - test_mode 0, scan_en 0, BIST select 1
   * - shift
     - all three 10 ns
     - test_mode 1, scan_en 1
   * - capture
     - all three 10 ns
     - test_mode 1

The BIST select is left free in func, so that its own switch at the start and end of a run is
timed at 909 ps. In capture, scan_en is timed as an input, so that its switch to every scan enable
pin is timed.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - pclk
     - clk_smp
     - configuration (RATE, GAIN, ENABLE)
     - shadow registers held stable while a four-phase request and acknowledge pass through
       synchronizers; applied at the next block boundary
   * - clk_smp
     - pclk
     - lock, clk_smp reset state
     - two-flop synchronizers of static flags
   * - clk_smp
     - pclk
     - slip count
     - Gray code, one synchronizer per bit, the count changing at most once per block. A reset or
       BIST run raises a slip reset flag, through its own synchronizer, that makes ``SLIPS`` read
       0. The Gray bits are cleared 16 clk_smp cycles after the reset ends and the flag falls 16
       cycles later, so the flag leads and trails the many-bit change by 14.5 ns, more than a
       pclk period and the 909 ps path bound.
   * - tck
     - clk_smp
     - BIST request
     - level through ``str_sync``; BIST starts on its synchronized rising edge
   * - clk_smp
     - tck
     - BIST running, done, fail flags
     - running and done synchronized separately; fail flags read only while done is high, when
       they are static. A reset lowers done alone and leaves the fail flags, so they stay static while the
       synchronized done still reads high. A start clears them with done, but it follows the
       Update-IR of BIST_RUN by a few clk_smp cycles, and the next BIST_STATUS capture needs the
       instruction loaded again, at least ten tck cycles later

In func and bist every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of at
most 909 ps, with ``set_false_path -hold``.

Configuration
~~~~~~~~~~~~~

The APB side holds ``RATE``, ``GAIN`` and ``CTRL.ENABLE``. A write that changes any of them marks
the set dirty. When the set is dirty and no transfer is under way, the APB side copies all three
into shadow registers and raises its request. The clk_smp side captures the shadow registers when
it sees the synchronized request, raises its acknowledge, and applies the captured set at the next
block boundary (word 64n). The APB side drops its request when it sees the acknowledge, and the
transfer ends when the acknowledge has fallen. The shadow registers never change while the request
or the acknowledge is high.

APB writes while a transfer is under way change the registers at once and are sent by the next
transfer, so the last value written is always applied. While the clk_smp domain is in reset the APB
side starts no transfer and abandons one under way, and it sends the whole set once the reset has
ended.

Test
----

- Scan: every flop becomes an SDFHx scan flop (QN only, so chains invert), swapped and stitched by
  the project's own scripts. 16 chains balanced within one flop, ordered by placement, with a
  DLLx1 lockup latch wherever a chain changes clock. Clock gates are ICGx1 cells with the test
  enable on scan_en. The scan ports are declared in the RTL with outputs tied low.
- The stitch runs on the global placement, before repair and legalization, so the chains feed the
  clock tree and every later stage. Each chain starts at its scan_in port and takes next the flop
  whose SI adds least to the wire of the previous QN net. The last QN drives scan_out through an
  AND with test_mode. The nine TAP flops with an asynchronous reset and the falling-edge tdo flop
  have no scan twin and stay out of the chains.
- Hold is repaired after the clock tree in func, then in shift and in capture, one mode a session,
  with a 5 ps margin. In capture the tester's three clocks are one synchronous group, so the
  crossings, which func leaves without a hold check, get their hold buffers there. The scan port
  wires lose about 10 ps of hold between the placement estimate and extraction, so the shift and
  capture repairs see scan_in and scan_out with minimum delays 15 ps tighter than the SDC's.
- Every chain starts in clk_smp, the clock that the scan ports are timed against, and every
  scan_in has its own buffer.
- In func and bist, scan_in is timed for hold only. Its only load is the first SI of a chain,
  which the flop ignores while scan_en is low, and the 5 ns tester budget is timed for setup in
  shift and capture.
- Memory BIST: one March C- engine on clk_smp runs all twelve macros in parallel at speed, with
  solid backgrounds (all zeros and all ones). The elements are up(w0), up(r0,w1), up(r1,w0),
  down(r0,w1), down(r1,w0), up(r0), 10 operations per word, 640 per macro. A sticky fail flag is
  kept per macro. While BIST runs the functional path is held in reset, and it restarts from word
  0 when BIST ends, with the configuration applied as after rst_smp_n.
- TAP: IEEE 1149.1 controller with a 4-bit instruction register, IDCODE, BYPASS, BIST_RUN and
  BIST_STATUS. The instruction codes and data registers are in the interface specification.

Model checks
------------

The model runs these checks on its own output, and they must pass before vectors are written:

- The estimator's bias against the transmitted timing, at R = 4.0, the two ends of the range and
  +-100 ppm, for each gain.
- With ``RATE`` at 4 and the transmission at 4 (1 +- 50 ppm), 4 (1 +- 100 ppm) and
  4 (1 +- 400 ppm), for every gain from 0 to 7: the settled bias of the estimator and the mean and
  spread of the emitted symbols' positions against the same signal at exactly 4, over the last
  600 blocks of runs of 1,200 blocks (1,600 at k = 5, 2,400 at k = 6 and 4,400 at k = 7).
- A write of the symbols' own ratio to ``RATE`` after the loop has settled moves no block out of
  the tolerance (k = 2 and 4).
- With one invalid word in every block and the symbols 100 ppm slow, the last 600 blocks stay
  within the tolerance (k = 4 and 7).
- The rate_offset run (``RATE`` at 4, 16APSK 100 ppm slow): every emitted symbol within the
  tolerance from block 250.
- The position of every emitted symbol against the transmitted symbol instant at R other than 4.
- The symbol count against the transmitted count over runs with several slips each way.

Floorplan
---------

The die is a 2:1 rectangle sized so that cells and macros fill 54% of the core. The floorplan
script measures the synthesized cell area (each flop at the area of its scan twin, since the swap
follows the floorplan) and the macro area, and derives the outline from them. At 6 taps that gave
6,352 um2 of cells, 740 um2 of macros and a die of 168.5 x 84.2 um with a 2.16 um margin.

.. code-block:: text

    west                                                                      east
    +-------------------------------------------------------------------------+
    | samples |  prefilter, squarer,  |   SRAM array (4 lanes x 3 banks)   | window,  |
    |  in     |  correlator,          |   pin channels between pairs       | interp A | symbols
    |         |  phase estimator      |   buffer control, accumulator      | interp B | out
    |         |  APB, TAP             |   MBIST                            |          |
    +-------------------------------------------------------------------------+
                         south: APB, clocks and resets, JTAG, scan

- Data runs west to east, so no bus crosses the die twice. Sample pins are on the west edge,
  symbol pins on the east edge, and APB, clocks, JTAG and scan on the south edge (APB in the
  western half, clk_smp and rst_smp_n at the centre, JTAG and scan in the eastern half).
- The twelve macros form an array of four lane columns by three bank rows, 56.0 x 37.9 um. Columns
  0 and 2 are mirrored, so each pair turns its pin edges (M4, the left edge in R0) towards a 10 um
  channel between them that holds the wrappers' registers and room for hold buffers. Pairs are
  14 um apart. Each macro has a 1.08 um keep-out, and partial blockages hold the channels to 60%
  density in global placement.
- The SRAMs draw about half the power, so the array is centred between a neighbouring VDD and
  VSS bump site, the pair nearest the core centre.

Power grid
~~~~~~~~~~

M1 and M2 carry the followpins. Straps run on M5 (5.4 um pitch, and 1.2 um over the macros, where
they join the macros' M4 supply bars), M6 and M7 (2.7 um) and M8 and M9 (2 um wide at a 5 um
pitch), since M8 and M9 carry no signals. Each SRAM draws its current from an area of 62 um2, so
M6 and M7 are dense enough that the macros' M5 straps reach M7 within 1.35 um. Bumps sit on a 50 um checkerboard from the block
origin, VDD at (25, 25) um, and each bump feeds the M9 straps of its net inside a 16 um square.

The static drop limit is 2.4% at the workload's power (3% at 1.25 times that power). The estimate
at the floorplan uses 1.2 mW per SRAM and a vectorless logic power at an input activity of 0.1
(see runs/).

Clocking
~~~~~~~~

clk_smp enters at the centre of the south edge. The placement runs with ideal clocks. The tree
must reach every flop and macro clock pin within 350 ps with a skew of at most 80 ps in func and
bist. Signals route on M2 to M7, with clock nets from M4 up.

- The trunk is the tree builder's H-tree over the register spread, with BUFx12 at the root and
  at every level, routed on M4 to M7. Its wire is estimated on M5 (19 ohm/um against the
  platform's default of 51), which gives the builder realistic delays for the long segments. The
  builder places the trunk; only the clones of its last stage (below) are placed by the flow, at
  the centroids of their leaves.
- The twelve clock gates hang on their own branch of the trunk, so the builder balances levels
  across gated and free branches. Leaf clusters hold 20 sinks within 30 um.
- The SRAM clock pins leave the net before the tree is built and each gets a buffer, placed at
  its clock pin and driven from the input net of the nearest leaf that drives flops in the ungated
  clk_smp tree, so the macros see the same number of stages as the flops around them. The builder
  would otherwise give them a macro tree of their own. A leaf of the gate branch, whose sinks are
  ICGs, is never taken.
- The tree stage then balances what the builder leaves: a register on a trunk net moves to the
  nearest leaf; a last trunk buffer with more than 10 leaves is cloned, each copy driving an equal
  group of them; a gate whose flops arrive after the latest ungated flop is taken one buffer up
  where that brings none of its flops before the earliest; and each last-stage buffer and leaf is
  sized, BUFx6f to BUFx24, toward the mean arrival of the ungated flops.
- The tree stage ends with the clock check at placement parasitics, and a miss of the 350 ps or
  80 ps stops the flow before the route.
