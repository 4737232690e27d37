Arithmetic and data formats
===========================

The image must reproduce the bit-exact model word for word, so every
product, rounding and saturation of the signal path is fixed here. The
model in ``model/scanner_model`` implements exactly these rules, and the
generated package ``rtl/gen/scanner_consts_pkg.sv`` carries every constant
that both sides share (sequences, prototype coefficients, twiddles, rotation
constants and the reset values of the dwell settings).

Notation
--------

``>>>`` is an arithmetic right shift (floor division by a power of two).
``sat_w(x)`` clamps ``x`` to the ``w``-bit two's complement range
``[-2^(w-1), 2^(w-1) - 1]``. ``clamp(x, lo, hi)`` clamps to the given range.
Complex values are pairs of integers (I, Q) and every rule applies to both
components unless a formula says otherwise.

Sample numbering
----------------

ADC cycles are counted from the first rising edge of the data clock after
power-up or after a clock dropout (cycle 0). The count runs on through a
datapath reset that a register requests. The 14-bit I sample of cycle
``c`` is the value on the 14 data lanes at rising edge ``c`` and the Q sample
is the value at the following falling edge. Both are two's complement.

Datapath sample ``n = 0`` is the first ADC sample that enters clk_dp after
the datapath reset is released. Its ADC cycle number ``c0`` is reported in
every report and dwell status packet, so a testbench aligns the model with
the image by dropping the first ``c0`` ADC samples.

Subband samples are numbered by frame: subband sample ``m`` of every raster
is produced from datapath samples ``16m`` to ``16m + 15``. A block is 384
consecutive subband samples, counted from the first frame after a datapath
reset. Frame and block positions are counters in the RTL and are never
derived from a sample number. The subband sample numbers that reports carry
start at 0 after a reset and wrap modulo 2^32, and because 2^32 is not a
multiple of 384 a block boundary after the wrap is not a multiple of 384 of
the reported number.

DC and I/Q correction
---------------------

Each component is widened and the DC estimate removed:

.. code-block:: text

   x16   = x14 << 2                                  (16-bit)
   dc    = acc >>> 12                                (acc is 32-bit, starts at 0 after reset)
   y     = x16 - dc                                  (17-bit)
   acc  <= acc + x16 - (acc >>> 12)                  (after y is formed)

The correction matrix has four 16-bit signed Q14 coefficients (a, b, c, d),
reset values a = d = 16384 and b = c = 0:

.. code-block:: text

   I' = sat16((a*yI + b*yQ + 2^13) >>> 14)
   Q' = sat16((c*yI + d*yQ + 2^13) >>> 14)

Polyphase channelizer
---------------------

The prototype filter ``h[0..511]`` has 18-bit signed integer taps. For frame
``m`` the 32 branch sums are

.. code-block:: text

   acc[r] = sum over l = 0..15 of h[32l + r] * x[16m + 15 - 32l - r]      r = 0..31
   u[r]   = sat17((acc[r] + 2^15) >>> 16)

Samples with a negative index are zero in the model. The image does not clear
its history after a reset, so the first 32 frames after a reset may differ.
No dwell can start before frame 768 after a reset (see the dwell timing
below), so this never reaches the grid.

The alternating shift of the twice-oversampled bank rotates the branch
vector on odd frames:

.. code-block:: text

   v[r] = u[(r + 16 * (m mod 2)) mod 32]

The 32-point transform is a radix-2 decimation-in-frequency FFT with the
positive exponent, natural-order input and bit-reversed output. Every stage
halves the data and saturates to 17 bits. The twiddles are
``W[p] = (round(16384 cos(2 pi p/32)), round(16384 sin(2 pi p/32)))`` for
``p = 0..15``.

.. code-block:: text

   for s in 0..4:
       half = 16 >> s
       for base in 0, 2*half, 4*half, ... < 32:
           for j in 0 .. half-1:
               a = v[base + j]
               b = v[base + j + half]
               w = W[j * (16 / half)]
               d = a - b                                          (18-bit)
               v[base + j]        = sat17((a + b + 1) >>> 1)
               v[base + j + half] = sat17((d.I*w.I - d.Q*w.Q + 2^14) >>> 15,
                                          (d.I*w.Q + d.Q*w.I + 2^14) >>> 15)
   Y[k] = sat16(v[bitreverse5(k mod 32)])

A trivial twiddle (p = 0 or 8) gives the same result as the plain halving,
so an implementation may skip those multiplications. Subband ``k`` is
centred at ``k`` MHz. Raster ``r`` (0 to NUM_RASTERS - 1) is subband
``k = r - NUM_RASTERS/2``, so 20 rasters keep subbands -10 to +9 and 22
rasters keep -11 to +10.

Requantizer
-----------

With the dwell's requantizer shift ``q`` (0 to 8):

.. code-block:: text

   z = (q == 0) ? y : (y + 2^(q-1)) >>> q
   s8 = clamp(z, -127, 127)

A sample-buffer word is ``{I8, Q8}`` (I in bits 15:8).

Correlators
-----------

Sequence ``s`` (0 to 2) has 128 chip bits ``b_s[i]``; the chip value is
``c_s[i] = 1 - 2 b_s[i]``. Chip 0 is sent first. The output for subband
sample ``n`` (its timing is that of ``n``) uses samples ``n - 254`` to ``n``
at half-chip spacing. Segment ``g`` (0 to 7) covers chips ``16g`` to
``16g + 15``:

.. code-block:: text

   S[s][g](n) = sum over i = 0..15 of c_s[16g + i] * x8[n - 254 + 2(16g + i)]

Both components fit 12 bits because samples are saturated to +-127.

Frequency-bin combiner and energy
---------------------------------

For bin ``k`` in -2..+2 and segment ``g``, let ``theta = pi k g / 8``,
``C = round(16384 cos theta)`` and ``D = round(16384 sin theta)``. The
constants take the values 0, +-6270, +-11585, +-15137 and +-16384.

.. code-block:: text

   P.I = sum over g of ( S.I*C + S.Q*D )          exact, no intermediate rounding
   P.Q = sum over g of ( S.Q*C - S.I*D )
   Y   = (P + 2^13) >>> 14                        (16-bit, cannot overflow)
   E_k = Y.I^2 + Y.Q^2                            (31-bit unsigned)
   e_k = min(E_k >> e, 16383)                     e = the dwell's energy shift, 0 to 31
   E   = max over k of e_k                         (14-bit)

Bin ``k`` corrects a frequency offset of ``k x 3.906 kHz``.

Dwell timing
------------

The settings of a dwell (dwell number, requantizer shift ``q``, energy
shift ``e``, bursts per interval ``B`` from 2 to 16, intervals ``K`` with 0
meaning endless, detection threshold ``T``) reach clk_dp by one handshake at
subband sample ``m_load``. Then:

- ``n_q``, the first block boundary strictly after ``m_load``, is the first
  subband sample that the requantizer scales with ``q``;
- ``n_dwell = n_q + 384`` is the dwell's first sample, so the 254 history
  samples of its first timings carry the new scale;
- the dwell ends at ``n_end = n_dwell + 2000 B K`` (never, for K = 0).

Samples outside ``[n_dwell, n_end)`` update nothing. For a sample ``n``
inside the dwell, counted from ``n_dwell`` by counters:

.. code-block:: text

   timing    t = (n - n_dwell) mod 2000
   update    u = floor((n - n_dwell) / 2000) mod B
   interval  j = floor((n - n_dwell) / (2000 B))

Accumulator grid
----------------

Each raster holds ``G[s][t]`` for three sequences and 2000 timings, 18 bits
unsigned, stored at address ``t`` of the two 2,048 x 9 RAMs of sequence
``s``. For every in-dwell sample:

.. code-block:: text

   G[s][t] = (u == 0) ? E_s : min(G[s][t] + E_s, 2^18 - 1)

The final grid of interval ``j`` is ``v[s][t]``, the value after the update
with ``u = B - 1``.

Peaks and ranking
-----------------

A cell is a peak when it is a circular local maximum in timing:
``v[s][t] > v[s][(t - 1) mod 2000]`` and ``v[s][t] >= v[s][(t + 1) mod 2000]``.
Peaks are ranked by value (larger first), then sequence (lower first), then
timing (lower first). The eight best are reported, best first, and an empty
slot is all zeros. The noise sum of sequence ``s`` is
``N_s = sum over t of v[s][t]`` (29 bits). A peak is flagged as a detection
when ``32000 v > T N_s``, where ``T`` is the 8-bit threshold in units of
1/16 and ``N_s`` is the noise sum of the peak's own sequence.

Report record
-------------

A report is a UDP payload in network byte order. All fields are unsigned.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - Magic, 0x5353
   * - 2
     - 1
     - Version, 1
   * - 3
     - 1
     - Packet type, 0x01 for a report
   * - 4
     - 4
     - Report sequence number, +1 for every report sent since power-up
   * - 8
     - 4
     - Dwell number
   * - 12
     - 4
     - Interval index ``j`` within the dwell
   * - 16
     - 4
     - Subband sample number of the interval's first sample, ``n_dwell + 2000 B j``
   * - 20
     - 4
     - ADC cycle ``c0`` of datapath sample 0
   * - 24
     - 4
     - Stamp seconds
   * - 28
     - 4
     - Stamp: bit 31 valid, bit 30 holdover, bits 24:0 offset in ADC samples
   * - 32
     - 2
     - Number of rasters
   * - 34
     - 1
     - Bursts per interval ``B``
   * - 35
     - 1
     - Flags, reserved, always 0 (a report is sent only for a completed
       interval, and a cut dwell is reported by its dwell status packet)
   * - 36
     - 44 per raster
     - Raster records in raster order

A raster record holds the three noise sums ``N_0``, ``N_1``, ``N_2`` as
32-bit words, followed by eight 32-bit peak words, best first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Detection flag
   * - 30:29
     - Sequence
   * - 28:18
     - Timing
   * - 17:0
     - Value ``v``

A report is 916 bytes with 20 rasters and 1,004 bytes with 22.
