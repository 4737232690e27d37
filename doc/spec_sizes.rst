Sizes and margins
-----------------

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Rate
     - Derivation
   * - ADC
     - 32 Msps complex
     - one I and one Q per 32 MHz cycle
   * - Into clk_dp
     - one sample per 3 clocks
     - 96 MHz / 32 MHz
   * - Channelizer frame
     - one per 48 clocks (0.5 us)
     - 16 samples x 3 clocks
   * - Subband samples
     - 2 Msps per raster, 40 Msps for 20 rasters (44 for 22)
     - 32 Msps / 16
   * - Block
     - 192 us, 18,432 clocks
     - 384 samples at 2 Msps, or 384 x 48 clocks
   * - Interval
     - ``B`` ms
     - ``2000 B`` samples at 2 Msps

Correlator occupancy
~~~~~~~~~~~~~~~~~~~~

A visit takes 254 history clocks, 384 new clocks and 3 clocks to switch
rasters, 641 clocks in all. A round visits every raster once per block.

.. list-table::
   :header-rows: 1

   * - Figure
     - 20 rasters
     - 22 rasters
   * - Clocks per round (641 x rasters)
     - 12,820
     - 14,102
   * - Clocks per block
     - 18,432
     - 18,432
   * - Occupancy
     - 69.6%
     - 76.5%
   * - Spare clocks per block
     - 5,612
     - 4,330

Buffer depth
~~~~~~~~~~~~

A block is visited during the period in which the next block is written,
so a raster's buffer must hold the 254 history samples, the 384 samples of
the block being visited and the 384 of the block being written, which is
1,022 words of the 1,024 in one block RAM. The round ends at most 14,102
clocks after the block is complete, before the following block can start
to overwrite the history, so the two spare words are enough.

Block RAMs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - 20 rasters
     - 22 rasters
     - Derivation
   * - Channelizer history
     - 12
     - 12
     - one private 512 x 36 copy of the 512-sample window per multiplier
       lane
   * - Sample buffers
     - 20
     - 22
     - one 1,024 x 18 per raster
   * - Accumulator grids
     - 120
     - 132
     - 3 x 2,000 words of 18 bits, two 2,048 x 9 RAMs per sequence
   * - Ranker result buffers
     - 20
     - 22
     - 11 words of 32 bits per raster in 512 x 36
   * - Report record buffer
     - 1
     - 1
     - two records of at most 251 words of 32 bits in 512 x 36
   * - MAC buffers
     - 8
     - 8
     - receive frame FIFO 1, echo reply 1, answer 1, live subband 1, grid
       stream 3, snapshot readback 1, each 2,048 bytes
   * - SRAM FIFOs
     - 2
     - 2
     - write and readback
   * - Dwell table
     - 1
     - 1
     - 512 x 36
   * - Flash page buffer
     - 1
     - 1
     - 64 words of 32 bits
   * - Total of 208
     - 185
     - 201
     -

The rankers' result buffers take 20 block RAMs (22 at 22 rasters) where
the architecture gave the rankers two, because in LUT RAM they took about
960 LUTs of a device whose logic bound the placement. The image therefore
needs 35 block RAMs more than the architecture's 150.

Multipliers
~~~~~~~~~~~

Every product below fits one 18 x 18 multiplier.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Derivation
   * - DC and I/Q correction
     - 4
     - four products per sample, one multiplier each
   * - Channelizer branch filters
     - 24
     - 12 lanes of one complex sample by one real tap per clock, two
       multipliers each. 512 products take 43 of the 48 clocks of a frame
   * - Channelizer transform
     - 12
     - one complex product (4 real) in each of the three stages with
       non-trivial twiddles. The frame needs 34 complex products, 14, 12 and
       8 in stages 0 to 2
   * - Combiners
     - 78
     - per combiner, 16 products of paired segments (for I and for Q, four
       for bin +1 by cos 22.5, sin 22.5 and cos 45 degrees, two for bin +1
       by cos 45 degrees and two for bin +2 by cos 45 degrees) and 10
       squares (5 bins)
   * - Total of 156
     - 118
     -

The channelizer uses 36 multipliers (24 in the lanes, 12 in the transform)
against the architecture's 30, which gave the branch filters 22 and the
transform about 8, so the total is 6 more than the architecture's 112. The
same count holds for 22 rasters. Until the correction matrix is driven from
its registers, its coefficients are constants, synthesis reduces its four
products to shifts, and the synthesized image shows four multipliers fewer.

SRAM bandwidth
~~~~~~~~~~~~~~

Capture writes one word per ADC cycle, 32M words/s. The SRAM runs at 64 MHz
with no turnaround, and at 70% efficiency it gives 44.8M words/s, so
capture uses 71% of that. Readback is allowed only while the ring is
stopped, so reads never compete with capture. The ring of 2^21 words holds
65.5 ms.

Ethernet bandwidth
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stream
     - Payload rate
   * - Reports (916 bytes per interval, ``B = 16``)
     - 0.46 Mb/s
   * - Live subband (2 Msps x 32 bits)
     - 64 Mb/s
   * - Grid stream (6,000 words of 32 bits per interval)
     - 12 Mb/s at ``B = 16``, 96 Mb/s at ``B = 2``
   * - Snapshot readback
     - what is left, about 800 Mb/s

Grid stream FIFO
~~~~~~~~~~~~~~~~

A final-pass visit of ``GRID_RASTER`` scans 384 timings of three sequences
at one read per clock, 1,152 clocks (12 us). That is 4,608 bytes of grid
data in four packets of 96 timings (1,176 bytes each, 4,704 bytes). On the
wire a packet takes 9.9 us with its headers, preamble and gap. A frame of
1,538 bytes already on the wire (12.3 us), followed by a report and a dwell
status frame, which go first, can keep every grid packet waiting for the
whole scan. The FIFO therefore holds one whole visit, 4,704 bytes, and uses
three 2,048-byte block RAMs. The next final-pass visit of the same raster
comes one block period (192 us) later, by which time the four packets have
left. The RAMs are organised as one 1,024 x 18 RAM per
sequence, in two slots of 512 timings, so one visit can be sent while the
next is written, and the packet headers are built as the packets leave. The
live subband FIFO is one 512 x 36 RAM with two slots of 256 samples.

Report latency
~~~~~~~~~~~~~~

A report must leave the port within 1 ms of the end of its interval,
measured from the interval's last sample at the ADC pins to the last byte
of the report on RGMII TXD.

.. list-table::
   :header-rows: 1

   * - Step
     - 20 rasters
     - 22 rasters
     - Derivation
   * - Capture, correction and channelizer
     - 10 us
     - 10 us
     - budget, a frame is 0.5 us plus pipelines
   * - Fill of the block holding the last sample
     - 192 us
     - 192 us
     - last sample first in its block, 383 more samples
   * - Round of visits to the last raster
     - 134 us
     - 147 us
     - 12,820 or 14,102 clocks at 96 MHz
   * - Scan of the last visit and ranking
     - 13 us
     - 13 us
     - 3 x 384 reads at one per clock (12.0 us) plus pipelines
   * - Report build, crossing and framing
     - 15 us
     - 15 us
     - budget, 229 or 251 words at 96 MHz take 2.6 us
   * - Dwell status frame queued ahead
     - 1 us
     - 1 us
     - at most 128 bytes at 1 Gb/s
   * - Largest frame on the wire, then the report
     - 21 us
     - 21 us
     - 1,538 bytes (12.3 us) then 970 or 1,058 bytes (7.8 or 8.5 us)
   * - Total
     - 386 us
     - 399 us
     - margin 614 us and 601 us

A transmit frame-pipeline reset can let one more largest frame (12.3 us)
leave ahead of a report, because a stream source can be picked again
before the report reader has rewound. That stays well inside the margin.

Restart after a dropout
~~~~~~~~~~~~~~~~~~~~~~~

The image must resume within 2 ms of the ADC clock's return, which means
that the last raster's first accumulator update of the restarted dwell
happens by then. Two paths run in parallel once the clock is seen present.
PLL A locks and holds lock for 50 us (``t_lock + 55 us``), and the sequencer
programs the ADC and tuner over SPI in clk_ref (60 us) and waits the settle
time, 1,060 us in all with the default 1 ms. The datapath
leaves reset when both have ended. Its first subband sample follows 10 us
later, the dwell loads at frame 0, the requantizer switches at ``n_q = 384``
and the dwell starts at ``n_dwell = 768``.

.. list-table::
   :header-rows: 1

   * - Step
     - 20 rasters
     - 22 rasters
   * - Clock seen present (20 us with no 2 us gap, with detection)
     - 30 us
     - 30 us
   * - SPI and settle (1,060 us), in parallel with lock and 50 us of
       stable lock (``t_lock + 55 us``)
     - 1,060 us
     - 1,060 us
   * - Release to the first subband sample (frame 0, the load)
     - 10 us
     - 10 us
   * - Frame 0 to ``n_q``
     - 192 us
     - 192 us
   * - ``n_q`` to ``n_dwell``
     - 192 us
     - 192 us
   * - Fill of the dwell's first block
     - 192 us
     - 192 us
   * - Round of visits to the last raster
     - 134 us
     - 147 us
   * - Total, for ``t_lock`` up to 1,005 us
     - 1,810 us
     - 1,823 us

``RESTART_UPDATE`` measures the restart up to the dwell's start (event 1),
because the accumulator update happens in clk_dp inside the grid array,
which the restart timer in clk_ref cannot see. The last two rows follow
event 1 by a fixed 326 us (339 us with 22 rasters), so the restart meets the
limit when ``RESTART_UPDATE`` reads at most 1,674 us (1,661 us with 22
rasters), and the sequencer test checks that bound.

The 60 us of SPI include the sequencer's 2.56 us wait before it chooses
the entry (section Dwell sequencer). PLL A is held in
reset until the clock is seen present, so its lock runs from the end of
the first row.

In general the total is ``max(t_lock + 55 us, 60 us + settle)`` plus 750 us
with 20 rasters (763 us with 22). The 2 ms limit therefore holds for a lock
time of at most 1,195 us with 20 rasters and 1,182 us with 22, and for a
settle time of at most 1,190 us with 20 rasters and 1,177 us with 22. The
settle field of the dwell table accepts up to 65,535 us, and a restart uses
the entry's own settle time. An entry with a longer settle time than the
limit restarts later than 2 ms, which is a known limit. Keep the settle
time of every entry within the limit if the restart must meet 2 ms.

The maximum lock time of the sysCLOCK PLL is given in the *ECP5 and ECP5-5G
Family Data Sheet*, section sysCLOCK PLL Timing (parameter t\ :sub:`LOCK`).
The figure could not be confirmed from the sources available while this
specification was written, and it is an open item. If the data sheet
maximum exceeds 1,182 us, the 2 ms requirement stays as it is and the case
is listed as a known issue.
