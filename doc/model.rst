Bit-exact model
===============

The model in ``model/scanner_model`` is the reference that the image must
match bit for bit. It is a Python package that uses NumPy and integer
arithmetic only, and it implements the rules of :doc:`numerics` exactly. It
owns the sync sequences, the prototype filter, the twiddles and rotation
constants, the reset values of the dwell settings and every detection
statistic. It also generates the captures that the top-level testbench
plays into the ADC pins, and it checks what the testbench reads back.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``consts``
     - sequences, prototype, twiddles, rotations, reset values
   * - ``dsp``
     - DC and I/Q correction, channelizer, requantizer, segment sums, combiner
   * - ``grid``
     - dwell timing, accumulation, peaks, noise sums, detection flag
   * - ``report``
     - report record, Ethernet, IPv4 and UDP framing
   * - ``timebase``
     - 1PPS stamp rule
   * - ``scenario``, ``capture``
     - scenario files and the capture generator
   * - ``host``, ``sequencer``
     - host frames and answers, the register timeline and the walk of the
       dwell table
   * - ``streams``, ``snapshot``
     - live subband, grid stream and snapshot readback packets
   * - ``run``, ``cli``
     - a model run of one scenario, and the command line

To use the package from a checkout, put ``model`` on ``PYTHONPATH`` (the
top-level Makefile does this). A capture of 256,000 ADC cycles with 20
rasters runs through the whole model in about one second.

Shared constants
----------------

The constants are written into ``rtl/gen/scanner_consts_pkg.sv`` by
``tools/gen_consts.py``. You must never edit the package by hand. Run
``make gen`` after a change to ``consts.py`` and commit both files.
``make gen-check`` fails when the package in the tree differs from what the
generator writes.

Sync sequences
~~~~~~~~~~~~~~

Each sequence is a 128-chip window of a binary m-sequence of degree 8. The
m-sequence obeys ``a[k+8] = a[k+i1] xor a[k+i2] ...`` over the taps of its
polynomial and starts from ``a[0] = 1`` and ``a[1..7] = 0``. Sequence ``s``
is ``b_s[i] = a[phase_s + i]``.

The search in ``consts.search_sequences`` is exhaustive and uses no random
numbers. It takes every window of all 16 primitive polynomials of degree 8
(4,080 candidates) and keeps those whose aperiodic peak sidelobe is at most
14. It then picks the triple with the lowest worst aperiodic
cross-correlation over all lags, breaking ties by the largest sidelobe, the
sum of the three cross-correlation peaks, the chip balance and the candidate
rank.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Polynomial
     - Phase
     - Peak sidelobe
     - Balance
   * - 0
     - x^8 + x^6 + x^4 + x^3 + x^2 + x + 1
     - 215
     - 14
     - +2
   * - 1
     - x^8 + x^6 + x^5 + x^4 + 1
     - 129
     - 14
     - +4
   * - 2
     - x^8 + x^7 + x^6 + x^5 + x^4 + x^2 + 1
     - 71
     - 14
     - -8

The peak cross-correlations are 20 (sequences 0 and 1), 17 (0 and 2) and 19
(1 and 2) against an autocorrelation peak of 128.

Prototype filter
~~~~~~~~~~~~~~~~

The prototype is a 512-tap windowed sinc with its -6 dB cutoff at 0.75 MHz
(at 32 MHz sampling), under a Kaiser window with beta 9. The taps are scaled
so that they sum to 2^21 and rounded to integers. They sum to 2,097,150, the
largest is 98,214 and therefore fits 17 bits plus sign, and the filter is
symmetric. The response is flat to 0.0001 dB up to 0.5 MHz, and from 1.5 MHz,
where the subband aliases fold at the 2 Msps rate, it is below -99.6 dB.

Reset values of the dwell
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``RESET_REQUANT_SHIFT``
     - 5
   * - ``RESET_ENERGY_SHIFT``
     - 13
   * - ``RESET_BURSTS``
     - 16
   * - ``RESET_INTERVALS``
     - 0 (endless)
   * - ``RESET_THRESHOLD``
     - 40 (2.5 times the mean)
   * - ``DC_SHIFT``
     - 12

The shifts are sized for ADC noise of 200 LSB rms per component, which is
what the scenarios use. The channelizer has unit gain for a tone at the
centre of a subband (in units of the 16-bit corrected sample, four times the
ADC value) and leaves 166 LSB rms of noise per component. A shift of 5 brings
this to 5.2 LSB, so the quantization loss is 0.013 dB and a cell of +20 dB
still peaks at about 60 LSB, far from the ±127 clamp.

The coherent sum over 128 chips raises a cell's energy over the noise by
about 21 dB, and 14 bits hold 42 dB. With a shift of 13 the best-bin energy
of noise alone has a mean of 1.3 and a cell of +20 dB peaks at about 9,300
of 16,383, so energies saturate only above about +22 dB. One shift less
would saturate a +20 dB cell.

The threshold compares a peak with ``T/16`` times the grid mean of its
sequence. For noise alone, the distribution of the grid value follows from
the measured distribution of the best-bin energy convolved ``B`` times. With
``B = 16`` and ``T = 40`` a noise cell passes with probability 6.0e-8, which
is less than 0.01 false detections per report of 120,000 cells. Short
intervals need a higher threshold. The CI scenarios run ``B = 2`` with
``T = 128``, where the probability is 3.8e-9.

Signal-to-noise ratio in the scenarios is the burst power over the noise
power in 1 MHz. A cell of ``snr_db`` therefore has a complex amplitude of
``rms * sqrt(2/32) * 10^(snr_db/20)`` ADC LSB.

Dwell timing after reset
------------------------

The image loads its reset dwell at subband frame 0 after every datapath
reset. By the rules of :doc:`numerics` this gives ``m_load = 0``,
``n_q = 384`` and ``n_dwell = 768``, and the model uses these values unless
the dwell status packet of the epoch gives another ``n_dwell`` (see
*Dropouts and datapath epochs*).
The reset dwell has dwell number 0 and the settings of the scenario's
``[dwell]`` table. The requantizer shift of the scenario is applied from
sample 0, which has no effect on the grid because the first timing of the
dwell reads samples from 514 on.

Interval ``j`` is complete when its last datapath sample,
``16 (n_dwell + 2000 B (j + 1)) - 1``, has entered the datapath. The report
sequence number counts reports from 0 at power-up, and a scenario runs from
power-up, so report ``j`` carries sequence number ``j``.

Dwell sequence between resets
-----------------------------

The model walks the dwell table as ``dwell_sequencer`` and ``dwell_control``
do, from the register writes of the scenario's host frames. Each write takes
effect at its execution time: the request's time, plus 8 ns per byte of its
frame with the preamble, plus 2 us, plus 0.4 us for every operation before it
in the request. The table, the correction matrix and ``DC_CONTROL`` are read
at these times.

Setting bit 0 of ``SEQ_CONTROL`` while it is clear makes the sequencer
prepare ``SEQ_FIRST`` as soon as the newest dwell has started. After a
finite dwell has passed its ``n_end`` it prepares the next entry, from
``SEQ_LAST`` back to ``SEQ_FIRST`` when bit 1 is set, and otherwise the walk
ends. An endless dwell is never left by the walk. To prepare an entry the
sequencer reads its four words, sends its tuner word and waits its settle
time. The load then takes ``CORR_A`` to ``CORR_D`` and ``DC_CONTROL`` as they
stand, and a clear of bit 0 during the settle time cancels it. The model
places each step with these latencies:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - a dwell's start or end reaches clk_ref
     - 2 us after the last ADC sample of the frame ``n_dwell`` or ``n_end - 1``
   * - entry read and tuner frame
     - 5.6 us, then the settle time
   * - load in clk_dp
     - 0.5 us after the settle time

The load switches the correction at the next frame edge in clk_dp, so
``m_load`` is the frame after the one whose samples arrive at that moment,
with ADC cycle ``c`` arriving at ``0.1 + c/32`` us of its clock segment. The
latencies are estimates, so a load is refused with an error when it falls
within 16 frames (8 us) of a block boundary, where they would decide
``n_q``. Move a write or change a settle time until the load sits well
inside a block. The probe cannot give these starts, because it runs only
4 ms past the last host frame, but the dwell status packets of the full run
carry every ``n_dwell``, and the check compares them.

A loaded dwell takes effect in steps, as in the image:

.. list-table::
   :header-rows: 1

   * - Setting
     - From
   * - correction matrix and DC enable
     - datapath sample ``16 m_load`` (sample 0 for the first dwell of an epoch)
   * - requantizer shift ``q``
     - subband sample ``n_q``
   * - energy shift, ``B``, ``K``, threshold, dwell number
     - ``n_dwell``

A load while a dwell runs ends that dwell at the new ``n_dwell``. Its
complete intervals are reported, and it gets event 2 with their count. A
load that turns the DC removal on between resets is refused, because the
leaky estimate would then start at an exact frame that the model does not
know. Turning it off, or changing the matrix, only changes frames around
``m_load`` that no compared grid reads. Request a datapath reset after the
write instead, so that the new setting applies from sample 0.

Every dwell status packet carries its dwell's entry and raster plan. Packets
of different dwells may arrive in either order, because a dwell's last
report can be committed after the next dwell has started, so the check
matches them by dwell number and event, and only requires that a dwell
starts before it ends.

After every datapath reset the epoch loads at frame 0, by the rules of the
specification (section Dwell sequence and restarts): the entry of the oldest
dwell that the reset cut, under the next number; the same dwell again, with
the same settings, when it had not started; and with no open dwell the entry
that the walk had reached, under the next number. The RTL keeps the walk's
entry in that last case rather than stepping on, and the model follows it.
A walk start that such a restart meets is armed again, as the
specification gives (section Dwell sequencer).

The documents leave some timing open. The model takes it from the RTL of
``dwell_sequencer``, ``dwell_control``, ``dwell_datapath`` and
``dwell_timer``:

- A sequence started before the reset dwell has started waits for that
  start, so its first load is timed by the datapath and not by the host.
- The search engine takes the load when frame ``m_load`` leaves the
  channelizer, and the correction switches as that frame enters it.
- A dwell that a load cuts with no complete interval gets event 2 with 0
  intervals at the new dwell's ``n_dwell``.
- A reset that finds no open dwell reloads the walk's current entry, and
  a reset before a loaded dwell has started reloads it with its own
  matrix and DC enable.
- The grid stream reads an interval in the visits of its final pass, so
  the first visit holds the timings from 0 to the end of the block that
  holds timing 0.

SPI frames
~~~~~~~~~~

The model predicts the frames on the ADC and tuner buses in order:

- ADC: ``ADC_SETUP[0]`` to ``ADC_SETUP[ADC_SETUP_COUNT - 1]`` at power-up,
  then 0x000d04 and 0x000d00 of the start-up training, and the setup words
  again after every dropout.
- Tuner: the word of entry 0 at power-up, the word of every entry that the
  walk prepares, and at a restart the word of the entry to load after a
  dropout or when the tuner has not settled on it.

The harness writes ``spi.txt`` with one line per whole frame: the time in ps
when chip select rose, ``adc`` or ``tuner``, and the frame in hex (6 digits
for the ADC and 8 for the tuner). With ``[check] spi = true`` the check
compares the words of each bus in order, one item each. A word that the model
sends less than 50 us before the end of the run may be missing, and a word
that the model does not send fails.

Timebase
--------

The image keeps two counts of seconds that follow one rule. clk_dp counts
datapath samples and stamps them, and clk_ref counts its own cycles and
numbers the seconds. ``timebase.Timebase`` runs both counts on the same edges
in datapath samples, because clk_ref runs 25 cycles for every 32 ADC samples.

Window rule
~~~~~~~~~~~

A 1PPS edge at ADC cycle ``c`` is datapath sample ``c - c0``. The stamp of an
interval is taken at its first datapath sample, ``16 (n_dwell + 2000 B j)``.
A count depends only on edges at or before the current sample, and an edge
takes effect at its own sample, which therefore has offset 0. The second
``S`` is 32,000,000 samples and the tolerance ``T`` is 3,200.

.. list-table::
   :header-rows: 1

   * - Event, in this order at one sample
     - Action
   * - Locked, and no edge up to ``S + T`` samples after the start
     - at sample ``start + S + T + 1`` a second is counted from ``start + S``,
       and holdover is set
   * - Edge ``S - T`` to ``S + T`` samples after the start, while locked
     - accepted: it starts the next second and clears holdover
   * - Any other edge ``S - T`` to ``S + T`` samples after the previous edge,
       not yet locked
     - lock: the edge starts a second
   * - Any other edge ``S - T`` to ``S + T`` samples after the previous edge,
       while locked
     - realign: the edge starts a second and clears holdover. It is the next
       second when the edge comes ``S/2`` or more after the start, and the
       current second again otherwise
   * - Any other edge
     - ignored, but kept as the previous edge

The previous edge is the last edge seen, whatever was done with it, so a
glitch taken as the first edge after a reset is replaced by the next true
edge and never locks the count out. Missed seconds are counted before an edge
at the same sample is looked at, so the count continues from the nominal
second through any outage. The offset is the number of samples since the
start of the current second, at most ``S + T`` (32,003,200), which fits 25
bits.

Seconds value
~~~~~~~~~~~~~

clk_ref holds the seconds register of the host, which is 0 after power-up.
Its count keeps the register's value at the lock and adds one at every
second that the rule calls the next one: an accepted edge, a counted second,
or a realignment in the later half. A host write sets the number of the
current second. The model applies every ``SECONDS`` write of the host frames
at the datapath sample that its execution time gives (see *Dwell sequence
between resets* for the times), and ``start_seconds`` of a scenario stands
for a value written before the first lock. The image holds 0 until a write,
so a scenario must leave ``start_seconds`` at 0.

In the middle of each second of its count, at offset ``S/2``, clk_ref hands
the number of the next second to clk_dp over a held bus and a toggle. A write
while locked sends the new number plus one at once. clk_dp keeps the latest
handover and loads it at its next lock, accepted edge, counted second or
later-half realignment. When no handover came since the last load, such a
second adds one instead, and an early realignment keeps both the number and
the waiting handover.

After a datapath reset, the stamp is invalid and all zero until clk_dp has
locked and loaded a handover. A handover sent before sample 0 is lost with
the reset, and edges before sample 0 reach only the clk_ref count. When both
counts start together from power-up, the second that starts at the lock edge
is number 0, and the first valid stamp comes one second later and carries
second 1.

The model assumes that both counts treat every edge alike and that a
handover arrives exactly at the middle of the second. In the image, clk_ref
sees an edge up to two of its cycles late on a clock of its own, and the
handover takes about 0.1 µs to cross. A scenario must therefore keep every
edge a few microseconds away from the window limits of the clk_ref count.
The check compares bytes 24 to 31 of every report with the stamps of the
model.

Short second in the top-level scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top-level run lasts about 8 ms, so real seconds cannot be tested there. Two
``[bench]`` keys shorten the second. The model reads them as well as the
testbench, which builds the image with the matching parameters.

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Parameter of ``scanner_top``
   * - ``pps_second_samples``
     - 32,000,000
     - ``PPS_SECOND_SAMPLES``
   * - ``pps_tolerance_samples``
     - 3,200
     - ``PPS_TOLERANCE_SAMPLES``

Both values must be multiples of 32, because clk_ref counts 25/32 of them in
its own cycles, and ``2 T + 2`` must stay below ``S/2``. ``top_pps`` uses a
second of 32,000 samples and a tolerance of 320. Its edges are given as
datapath samples (``[[pps]] sample``), so the stimulus places them for the
``c0`` that the probe finds. They fall one sample before the second
interval's first sample and one sample after the third's, with accepted
edges and a glitch inside the intervals.
``test_timebase.py::test_top_pps_places_edges_at_the_interval_starts`` fails
if the file no longer places them so.

Unit testbench
~~~~~~~~~~~~~~

``make timebase-test`` builds ``timebase`` (``rtl/top/timebase.sv`` with
both counts and the crossing) in Verilator with a C++ harness and runs the
cases below at the full second on two cores. The harness reads the stamp of
each sample after the clk_dp edge that registers it, and logs the stamp of
every sample where the stamp does not simply advance by one, the sample
before it, and every sample within 20 of an edge. The checker compares each
logged stamp with the model, which covers every sample, because between two
logged samples both sides advance by one. It prints ``N passed, M failed``
with one item per case.

.. list-table::
   :header-rows: 1

   * - Case
     - Edges, in seconds of samples
   * - ``edges_0_1_3_glitch``
     - 0, 1, 3 and a glitch at 3.4
   * - ``window_limits``
     - 0, 1, then exactly ``S - T`` and ``S + T`` after the start, then
       ``S + T + 1`` twice, which counts a second and realigns
   * - ``missing_edge``
     - 0, 1, 2, 4, 5, 6, with clk_ref 20 ppm fast
   * - ``glitch_first``
     - a glitch at 0.3, then 1, 2, 3
   * - ``drift_outage``
     - edges 2 ppm slow at 0 to 3 and 56 to 59 s, so the 53 s outage drifts
       3,392 samples and the count must realign
   * - ``frame_edge``
     - 0, 1, 2, then one sample after and one sample before a frame's first
       sample, with a sample every third clk_dp cycle
   * - ``datapath_reset``
     - every second from 0 to 6, with clk_dp in reset from 2.4 to 2.6 s,
       across a handover

``make timebase-selftest`` builds the harness with a tolerance of 3,168
samples and passes only if the ``window_limits`` case then fails on its
stamps.
``make ooc-timebase`` places and routes the two counts alone at 128 MHz,
with the sample inputs and the stamp registered.

Scenarios
---------

Scenario files are TOML in ``tests/cases``. Every key except ``adc_cycles``
has a default, and an unknown table or key is an error.

.. list-table::
   :header-rows: 1

   * - Table
     - Key
     - Default
     - Meaning
   * - ``[run]``
     - ``num_rasters``
     - 20
     - rasters kept, even, up to 22
   * -
     - ``adc_cycles``
     -
     - ADC cycles of the capture
   * -
     - ``start_seconds``
     - 0
     - seconds value at the first lock of the timebase
   * - ``[dwell]``
     - ``number``
     - 0
     - dwell number of the reset dwell
   * -
     - ``requant_shift``, ``energy_shift``, ``bursts``, ``intervals``, ``threshold``
     - reset values
     - dwell settings
   * - ``[noise]``
     - ``rms``
     - 0
     - Gaussian noise per component, ADC LSB
   * -
     - ``seed``
     - 1
     - seed of the noise and of the carrier phases
   * -
     - ``dc_i``, ``dc_q``
     - 0
     - DC offset of each component, ADC LSB
   * -
     - ``gain_q``, ``phase_deg``
     - 1, 0
     - gain and phase error of the Q branch: Q becomes ``gain_q (Q cos p + I
       sin p)`` before the DC offset is added
   * - ``[[cell]]``
     - ``raster``, ``sequence``
     -
     - where the cell transmits
   * -
     - ``timing``
     -
     - half-chip timing (0 to 1999) where its correlation peak lands
   * -
     - ``freq_hz``
     - 0
     - offset from the raster centre
   * -
     - ``snr_db`` or ``amplitude``
     -
     - power, exactly one of the two (amplitude in ADC LSB)
   * -
     - ``first_burst``, ``last_burst``
     - all bursts
     - bursts sent, counted from the dwell's first burst (0)
   * -
     - ``dwell``
     - none
     - dwell number of the dwell whose timing the cell is placed for. Such a
       cell sends only that dwell's bursts
   * - ``[[pps]]``
     - ``cycle`` or ``sample``
     -
     - ADC cycle where 1PPS rises, or the datapath sample of the first epoch
       (the edge then rises at ADC cycle ``c0 + sample``), one table per edge
   * - ``[[dropout]]``
     - ``cycle``
     -
     - ADC cycle of its own clock segment at which the clock stops, one
       table per dropout in order
   * -
     - ``duration_us``
     -
     - time without a clock edge, at least 10 us
   * -
     - ``signal``
     - ``"restart"``
     - ``"restart"`` or ``"continue"``, the capture after the clock returns
   * - ``[[host]]``
     - ``time_us``, ``kind``
     -
     - a frame from the host, ``kind`` one of ``arp``, ``ping``, ``open``
       and ``request``
   * -
     - ``host``
     - 0
     - sending host 0 to 7
   * -
     - ``copies``, ``gap_us``
     - 1, 20
     - identical copies, ``gap_us`` apart (retries and duplicates)
   * -
     - ``lost``
     - false
     - the frame arrives while clk_rx is in reset, so it has no answer and
       no effect and is not counted in ``RX_FRAMES``
   * -
     - ``after_rx_reset``
     - false
     - the harness holds the frame from ``time_us`` on and sends it in the
       first clk_rx cycle after the next receive reset ends (a single frame
       only)
   * -
     - ``answer_lost``
     - false
     - ``ping`` or ``request`` of one copy that is not ``lost``: a clk_eth
       reset drops the answer, so none is expected. A request still runs,
       and its answer is stored for a retry
   * -
     - ``target_ip``
     - device address
     - ``arp``: the address asked for, dotted
   * -
     - ``identifier``, ``sequence``, ``data_bytes``
     - 1, 1, 56
     - ``ping``: echo fields and the length of its data
   * -
     - ``count``, ``interval_us``
     - 1, 0
     - ``ping``: a train of requests, the sequence number rising by one
   * -
     - ``nonce``
     -
     - ``open``: the host's nonce
   * -
     - ``session``, ``sequence``, ``operations``
     - current session
     - ``request``: numbers and 1 to 64 operations, each ``{read =
       address}``, ``{write = address, data = value}`` or ``{read = address,
       unchecked = true}``, whose status and value the model leaves to the
       harness
   * -
     - ``nonce``
     - that of the session
     - ``request``: the nonce sent in bytes 12 to 15, by default the nonce
       of the newest session with the request's number
   * - ``[[entry]]``
     - ``index``
     -
     - dwell table entry 0 to 127, one table per entry
   * -
     - ``tuner``, ``plan``
     - 0
     - tuner word and raster plan
   * -
     - ``requant_shift``, ``energy_shift``, ``bursts``, ``intervals``, ``threshold``
     - ``[dwell]`` values
     - the entry's settings
   * -
     - ``settle_us``
     - 1000
     - settle time in microseconds
   * - ``[sequence]``
     - ``time_us``
     - 200
     - time of the open that starts the sequence
   * -
     - ``first``, ``last``, ``loop``, ``run``
     - 0, 0, false, true
     - ``SEQ_FIRST``, ``SEQ_LAST`` and the bits of ``SEQ_CONTROL``
   * - ``[check]``
     - ``c0``, ``c0_tolerance``
     - none, 0
     - the ``c0`` that the scenario's host times assume. The check fails
       when the run's ``c0`` is further from it
   * -
     - ``spi``
     - false
     - compare the SPI frames of ``spi.txt``
   * - ``[bench]``
     - ``pll_lock_us``, ``adc_ppm``, ``adc_drift_period_us``, ``ref_ppm``, ``phy_ppm``
     -
     - read by the testbench harness only
   * -
     - ``pll_a_unlock_us``, ``pll_a_unlock_for_us``
     - none, 10
     - PLL A loses lock at this time for this long, with the ADC clock
       running on. The model counts it as one more datapath epoch
   * -
     - ``ref_phase_ns``
     - 13
     - time of the first clk_ref edge, from 0 to below 40 ns. The ADC
       clock starts at 100 ns
   * -
     - ``tx_resets``, ``rx_resets``, ``rx_domain_resets``, ``datapath_holds``,
       ``tx_waits``, ``tx_first_offer``, ``first_access_cycles``
     - not checked
     - the resets that the harness must see (see *Testbench harness*)
   * -
     - ``pll_b_lock_us``, ``pll_b_unlock_us``, ``pll_b_unlock_for_us``,
       ``eth_resets``, ``eth_first_access_cycles``, ``eth_refused_answers``,
       ``eth_cut_type``, ``status_accounting``
     - none, not checked
     - PLL B's first lock and loss of lock, and what the harness must see
       of the clk_eth reset (see *Resets of one domain*)

``[sequence]`` sends two frames as host 0: an open with the nonce
0x53455131 at ``time_us`` and, 30 us later, request 1 of that session with
the four words of every ``[[entry]]``, ``SEQ_FIRST``, ``SEQ_LAST`` and then
``SEQ_CONTROL``. A later ``[[host]]`` request of the scenario in the same
session therefore uses sequence number 2. Other registers, such as the
correction matrix, the streams and the snapshot, are written with
``[[host]]`` requests.

A cell sends its sequence once every millisecond (32,000 ADC cycles) as BPSK
at 1 Mchip/s with rectangular chips of 32 ADC cycles, chip 0 first and chip
value ``1 - 2 b``. Its carrier is ``(raster - num_rasters/2)`` MHz plus
``freq_hz`` from the band centre, with a fixed phase drawn from the seed.
Note that rectangular chips have a main lobe of ±1 MHz, so a strong cell also
shows about 9 dB down in the neighbouring rasters.

Because the dwell start depends on when the datapath leaves reset, the
placement takes ``c0`` as an input. Burst ``p`` starts at ADC cycle
``c0 + 16 (n_dwell + timing + 2000 p) - 4320``. The 4,320 cycles are the 254
history samples of the correlator (4,064 cycles) and the delay of the
prototype less the newest samples of the frame, plus half a chip to sample
the chip centres (256 cycles). The tests confirm with the model that every
planted cell peaks at its raster, sequence, timing and bin.

The CI scenarios run ``B = 2`` and 4 to 11 ms. The image leaves its
power-up reset after the settle time of entry 0 (1,000 us), so ``c0`` is
about 53,400 cycles, and the third interval of the reset dwell ends by cycle
257,700. Scenarios that need three intervals therefore run 296,000 cycles, which
keeps the third report required for any ``c0`` up to 56,000.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Contents
   * - ``top_basic``
     - nine cells in rasters 0, 3, 7, 10, 12, 13, 15 and 19, all three
       sequences, timings 0, 250, 383, 384, 768, 1000, 1152, 1537 and 1999,
       offsets on every bin, +2 to +15 dB, DC offset on both components
   * - ``top_interval_edge``
     - a -5 dB cell at timing 1999 and a +15 dB cell at timing 0 of the same
       raster and sequence that starts with the second interval, in rasters 5
       and 14
   * - ``top_noise``
     - noise only, and one 1PPS edge in the middle of the run
   * - ``top_dropout``
     - dropouts of 100 us (signal continued) and 5 ms (signal restarted) in
       the middle of an interval, at a PLL lock time of 1,000 us, the deskew
       codes written before and read back after each dropout, 20.4 ms in all
   * - ``top_dropout_after_dwell``
     - a two-interval dwell and a dropout 1,000 cycles after the block that
       holds its last sample, so the dwell is marked invalid after one
       interval and dwell 1 runs both intervals and ends
   * - ``top_host``
     - ARP, echo, two sessions, reads and writes of the address registers
       and ``SECONDS``, a replayed answer, stale and skipped numbers, a
       closed session, a refused open and a move of the device address
   * - ``top_echo_flood``
     - 600 echo requests of 1,024 bytes, 10 us apart, across three interval
       ends, and one isolated request after them
   * - ``top_register_resets``
     - a datapath reset as the first request after power-up and its retry,
       then a refused write of ``B = 1``
   * - ``top_register_resets_second``
     - the same with the reset as the second request
   * - ``top_retunes``
     - the sequencer walks entries 1 to 3 at three tuner words, with shifts
       5, 4 and 6, their own thresholds and a new matrix for each, one
       interval each, and two cells per dwell that the other dwells lack
   * - ``top_back_to_back``
     - two entries with ``B`` 2 and 3 and energy shifts 13 and 12, the
       second with no settle time, and cells at the end of the first dwell
       and the start of the second (review item R9)
   * - ``top_requant_shift``
     - a retune from shift 5 to shift 3, with cells at timings 0, 127 and
       253 of the new dwell (R11a)
   * - ``top_correction``
     - a Q gain of 1.08, 5 degrees of phase error and a DC offset, the
       reset dwell uncorrected, entry 1 with the matching matrix and the DC
       removal off, and after a datapath reset entry 1 with both
   * - ``top_streams``
     - the live subband of raster 7 and the grid stream of raster 12 from
       frame 0, both moved to other rasters after 4 ms
   * - ``top_snapshot_clock_loss``
     - the ring armed after power-up and stopped by a clock loss, and a
       readback of 4,096 words around the stop address
   * - ``top_pps_missing``
     - 1PPS edges with one left out just before the third interval, which
       is stamped in holdover (R5)
   * - ``top_seconds_write``
     - a ``SECONDS`` write while the timebase is locked (C4)
   * - ``top_replay_closed_failure``, ``top_replay_early_retry``,
       ``top_replay_restart``
     - the replay cases M1 to M3: a ``CLOSED`` answer with the final
       request's failure, a retry that arrives after the next request, and
       a restarted host whose old request is refused
   * - ``top_replay_partial_closed``
     - a refused write and the datapath reset bit in one request, the
       session replaced, and the retry's ``CLOSED`` answer with final
       number 1 and the success bit clear (F3)
   * - ``top_replay_device_restart``
     - retries of a host from before a device restart in a new session 1,
       which get ``CLOSED`` and write nothing (F4)
   * - ``top_replay_forgotten_nonce``
     - a delayed open refused after three newer opens and served after
       four, and sequence number 0 answered ``RESYNC`` (F5, F6)
   * - ``top_endless_stop``
     - an endless dwell of entry 1 that runs on through two intervals with
       the run bit cleared, then is ended by the load that setting the bit
       again starts (F18)
   * - ``top_two_open_dwells``
     - a clock stop 50 us after dwell 1 has started in the block that
       ends dwell 0's interval 0, both dwells marked invalid with
       replacement 2 (F12)
   * - ``top_dropout_long_settle``
     - a dropout after entry 0's settle time has been set to 1,190 us, the
       restart within 2 ms at a 1,000 us lock (F9)
   * - ``top_ref_phase``
     - clk_ref started at 33 ns instead of 13 ns, two cells and one report
       (R10)
   * - ``top_dropout_on_commit``
     - an endless dwell restarted by a 30 us dropout, then an 800 us
       dropout whose last clk_dp edge takes the last word of the restarted
       dwell's first report, on a zero signal

``top_dropout_after_dwell`` sets ``intervals = 2``, so the runner builds a
testbench variant with ``RESET_INTERVALS = 2``. A 1,000 us lock stands in
for the data sheet's maximum lock time, which the specification leaves open
(section Restart after a dropout).

Dropouts and datapath epochs
----------------------------

Each ``[[dropout]]`` stops the ADC clock low after the falling edge of cycle
``cycle - 1`` of the current clock segment, holds the data lanes, and starts
the clock again after ``duration_us``. ADC cycles count from 0 again at the
first returning edge, so ``cycle`` is always counted from the start or the
last return of the clock. ``adc_cycles`` is the total over all segments.

A datapath epoch runs from the release of one datapath reset to the next
one. The run has one epoch for power-up, one for each dropout, one for each
executed request that sets bit 0 of ``RESET_CONTROL`` and one for a loss of
lock in PLL A. Every epoch has its own ``c0`` (in the numbering of its clock
segment) and ``n_dwell``. After a register-requested reset the ADC cycle
count runs on, because only a dropout restarts it. The reports and the dwell
status packets of an epoch carry its ``c0``, and the testbench aligns the
model to both values of every epoch by reading them from the probe run (see
*Command line*). The model does not assume ``n_dwell = 768`` after a reset
but takes it from the dwell status packet that started the epoch, so that
the check holds whether the restarted dwell is loaded at frame 0 or after
its settle time. Without a status packet it uses 768.

The signal of a clock segment follows the ``signal`` key of the dropout
before it:

- ``"restart"`` generates the segment afresh for its own ``c0`` and
  ``n_dwell``, so every cell peaks at its timing in the restarted dwell as
  it did in the first. The noise is drawn from the seed and the segment
  number.
- ``"continue"`` goes on with the previous segment's signal as if the clock
  had run through the gap, skipping 32 cycles for every microsecond of the
  dropout. The cells keep their first placement and land at other timings
  of the new dwell.

Within a segment the signal never restarts, so the capture runs on through a
register-requested reset.

With ``on_commit = true`` the dropout is only armed at ``cycle``. The
harness then stops the clock after the first ADC cycle whose last clk_dp
edge takes the last word of a report record (the record buffer's
``record_valid``, ``record_ready`` and ``record_last`` all high), and later
dropouts move with it. PLL A places three clk_dp edges in every ADC cycle,
and at the falling edge only the third is still to come, so the stop is
made there when the word is due. A commit on the first or second edge of its
cycle cannot be reached, and the stop waits for the next one. The stop
cycle is not known in advance, so the model refuses the key with cells,
noise or a DC offset, and takes the segment lengths from the run record.
In ``clock.txt`` such a stop carries a third word, ``commit``.

Without the sequencer, the dwell of epoch ``e`` has the number of epoch 0
plus ``e`` (see *Dwell sequence between resets* for the general rule). Its
intervals restart at 0 and its reports keep the report sequence numbers
running.
Interval ``j`` of an epoch that ends at cycle ``end`` of its segment has one
of three outcomes:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Rule
   * - Required
     - the interval's last sample is more than 32,000 cycles (1 ms) before
       ``end``
   * - Never sent
     - the last sample is not before ``end``, or ``end`` comes less than
       3,200 cycles (100 us) after the block that holds the last sample is
       complete, which is earlier than the round of visits can finish
   * - Optional
     - anything else. The report may or may not be sent, but if it is, it
       must match

The model predicts these dwell status packets, in order, with sequence
numbers counted from 0:

.. list-table::
   :header-rows: 1

   * - Event
     - When
     - Fields
   * - 1, started
     - every epoch whose dwell starts
     - ``n_dwell`` and ``c0`` of the epoch, intervals completed and
       replacement 0
   * - 2, ended
     - a finite dwell whose last report is required
     - intervals completed ``K``
   * - 3, invalid
     - every epoch that a reset ends while its dwell is open
     - intervals completed is the number of reports sent, replacement is
       the number with which the sequence resumes (the newest dwell's number,
       plus one if it has started)

A dwell stays open until its last report is committed, so a dropout in the
first block after a finite dwell ends still marks it invalid. A reset that
meets only closed dwells sends no packet. A reset while the last report of
a dwell may or may not have been committed is refused by the check, because
the dwell may or may not be open. The table entry and raster plan are those
of the dwell's entry (0 for the reset dwell), and the two trailing words are
0. Without 1PPS edges the stamp is all zero,
and with them (one epoch only) the stamp bytes are not compared. The
specification names event 3 for a clock loss only, and the model uses it for
a register-requested datapath reset as well.

The harness also times the restart. For every clock return it measures
from the first returning edge to the first ``BCAST_UPDATE`` word of the last
raster on the broadcast bus (``scanner_top.bcast``, read through the
wrapper), and it fails above 2,000 us. A run that ends before that update
fails too.

``tb/top/selftest.py`` shows that this check and the others of the harness
can fail (see *Testbench harness*).

Host traffic
------------

The harness's PHY model sends the ``[[host]]`` frames on ``rgmii_rxd`` and
``rgmii_rx_ctl`` with its own 125 MHz RXC (``phy_ppm``), the data changing
halfway between RXC edges as with the PHY's internal delay. A frame starts
at its time or 12 byte times after the frame before it, whichever is later.
Host ``h`` is at 192.168.50.(1 + 10 h), port 6000 + h, MAC
02:48:4f:53:54:(h + 1), so host 0 has the reset host address. Requests carry
a UDP checksum and go to the device addresses of the moment.

The model answers every frame in time order, as the device would:

- ARP requests for the device address get a reply, others none.
- Echo requests with up to 1,024 bytes of data get a reply with the same
  identifier, sequence number and data. A reply is required only when no
  other echo request came in the 100 us before, since at most one reply is
  pending and requests that arrive meanwhile are dropped.
- Open and register requests follow the replay rule of the specification
  (section Register protocol): sessions count from 1, a request runs only
  when its number and its nonce both match the current session, a repeat of
  ``last`` gets the stored answer byte for byte, other numbers get
  ``RESYNC``, a replaced session gets ``CLOSED`` from the session table
  (the current session and the three before it), a request with an unknown
  number or nonce gets ``CLOSED`` with the final number marked unknown, and
  an open with the nonce of one of the three earlier sessions is refused.
- Operations run in order against the register map's reset values and the
  scenario's writes. A write to a device address field applies after its
  answer, so the answer and the frames before it use the old address.

The register file of the model is limited to what it can know. A scenario
that reads a counter, a snapshot or status register, ``SEQ_STATUS``, or a
deskew code before writing it, or that writes a read-only register, is
refused with an error. ``CURRENT_DWELL`` and ``DROPOUTS`` may be read only 3
ms or more away from a dropout or a reset, ``CURRENT_DWELL`` only while the
sequencer is never started, ``SECONDS`` only without 1PPS edges (a read then
returns the last value written, because the count never runs), and a
register trigger of the snapshot and a deskew training may not be requested.
A MAC frame-pipeline reset is answered ``OK`` and changes nothing that the
model predicts. ``RX_FRAMES`` counts every frame sent that is not ``lost``,
the request's own frame included, so a scenario must not send frames between
such a read and its execution. ``RX_ERRORS`` reads 0. ``SNAP_CONTROL`` and
``SNAP_READ_GO`` are answered from a model of the ring's state (stopped,
running, reading back), which a clock loss stops when bit 2 of the trigger
sources was set at the arm. They may not be written in the first 2,500 us or
within 3 ms of a dropout, because clk_sram may then be in reset. The dwell
table holds the scenario's dwell settings, which are the reset values that
the testbench builds the image with.

Streams and snapshot
--------------------

The live subband, grid stream and readback packets arrive in ``udp.txt``
with the other datagrams. The check compares them whenever ``STREAM_CONTROL``
is written or such packets arrive, and a packet that comes while the model
has its stream off fails.

.. list-table::
   :header-rows: 1

   * - Packet
     - Check, one item per packet and one per stretch or readback
   * - live subband (0x03)
     - The 256 samples from the packet's sample number must equal the
       model's channelizer output of its raster, which must be one that
       ``LIVE_RASTER`` held within 16 frames of the packet. Bit 0 of byte
       13 starts the next epoch in which the stream is on. Packets of one
       raster follow each other by 256 samples, and a raster change drops
       at most the packet being filled. The first packet must start within
       16 frames of the frame after the write that set bit 0 (frame 0 when
       the stream was on at the release), and the packets must run to
       within 100 us of the end of the run or of the clear. After every
       datapath reset but the first, samples 0 to 31 are not compared,
       because the image keeps the channelizer history through the reset
   * - grid stream (0x04)
     - Each packet's timings must equal the final grid of its dwell,
       interval and raster, where the raster must be one that
       ``GRID_RASTER`` held during the interval. Every interval that
       starts a block or more after the stream was set, and whose report is
       required, must be sent whole, every timing once. The final pass of a
       dwell's first interval without a report (cut by a load or a reset,
       or reset before its report) may send the timings that the epoch's
       samples finish, and each must equal the model's cells
   * - snapshot readback (0x05)
     - Every readback must come as packets of 256 words with the right
       addresses and last flag. The first eight words must match eight
       consecutive driven samples at exactly one place within 20,000 cycles
       of where the arm time puts them. From there every word must hold the
       next driven sample with no flag set (a 1PPS flag is accepted on an
       edge's own cycle), up to the end of the record. With a clock-loss
       trigger the record must end with one of the 64 samples before the
       clock stopped, and the words after it are not compared

The live stream depends on the exact frame of a correction change, so a
scenario must not run it across a load that changes the matrix.



Command line
------------

Run the model as ``python3 -m scanner_model`` with one of three commands.
Every command prints its progress and exits with status 1 on any error.

``stimulus SCENARIO --c0 C0 --out DIR`` writes the testbench's inputs:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``adc.bin``
     - little-endian int16 pairs (I, Q), one pair per ADC cycle from cycle 0,
       ``adc_cycles`` pairs, values -8192 to 8191
   * - ``pps.txt``
     - one ADC cycle per line where 1PPS rises, empty without edges (the
       input stays high for 3,200 cycles)
   * - ``bench.toml``
     - the ``[bench]`` table, the dwell settings (keys named as the reset values), the run size and the dwell number
   * - ``clock.txt``
     - one line per dropout: ADC cycles delivered since power-up when the
       clock stops, and the duration in us
   * - ``host.txt``
     - one line per host frame: the time in ps and the frame in hex, from the
       destination MAC address to the FCS

With ``--epochs FILE`` the capture is built for every epoch of the file
(``[[epoch]]`` tables with ``segment``, ``c0``, ``n_dwell`` and ``end``),
which the runner writes from the probe run.

``check SCENARIO --sim DIR`` compares a testbench run with the model. It
reads the files that the testbench writes:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``run.toml``
     - ``c0`` and ``adc_cycles_run``, ``segment_cycles`` (ADC cycles of
       every clock segment) and one ``[[epoch]]`` table per datapath epoch
       (``segment``, ``c0``, and ``end`` when a reset ended it)
   * - ``udp.txt``
     - one line per received UDP datagram: destination port, source port and
       the payload in hex
   * - ``grid.txt``
     - one line per final grid cell read by a scanner, in the order read:
       interval, raster, sequence, timing and value, in decimal, a sixth
       field with the epoch when it is not 0 or a seventh follows, and a
       seventh with the dwell number when the harness knows it. Without the
       dwell number, a cell read again under the same epoch, interval and
       raster starts the grid of the next dwell that has that interval
   * - ``frames.txt``
     - one line per good frame sent by the image: the time in ps and the
       frame in hex. It is read only for scenarios with dropouts or host
       frames
   * - ``spi.txt``
     - one line per ADC or tuner SPI frame: the time in ps at which chip
       select rose, ``adc`` or ``tuner``, and the frame in hex (6 digits for
       the ADC, 8 for the tuner). It is read only with ``[check] spi =
       true``, and then a missing file fails

``udp.txt`` holds every datagram that the image sends, whatever its type
(reports 0x01, dwell status 0x02, live subband 0x03, grid stream 0x04,
snapshot readback 0x05 and the answers to the host).

The check rebuilds the capture for that ``c0`` and runs the model over the
cycles that were run. It compares the final grid of every raster in every
completed interval (all 6,000 cells, nothing missing or extra) and every
report payload byte for byte, in order. A report datagram is one from port
5000 to port 5001 that starts with the report magic, version and type, and
other datagrams are ignored. An interval that ended less than 1 ms before the
end of the run may be missing, because its report may still be on its way,
but whatever was read of it must match. An interval that a load cut inside
its final pass is never reported, but the timings that it finalised before
the cut (0 up to the cut) are read, and they must match too, with nothing
missing or extra. Each raster of each interval and each report count as one
item.

With dropouts or host frames, the check also counts the epochs against the
model (one item), and compares every dwell status packet (in any order
between dwells), ARP reply, echo reply and register answer (in the order of
its kind), one item each. With several dwells in an epoch, a grid is named
by its dwell as well. With ``[check] c0`` it compares the run's ``c0`` with
the assumed one (one item), and it checks the SPI frames, the streams and
the readbacks as described above. A
report or status packet is identified by its dwell number and interval or
event, so an optional one may be missing. An answer must match in its
payload, ports and Ethernet and IPv4 addresses. Status packets are compared
in every scenario that sends them, and required only in scenarios with
dropouts or host frames. Give ``--epochs FILE`` to take ``n_dwell`` from the
probe. The check prints one line per failed item (the
first 20) and closes with ``N passed, M failed``. A missing or unreadable
file, a line it cannot parse and a run with nothing to check are failures.

``expect SCENARIO --c0 C0 --out DIR [--cycles N] [--epochs FILE]`` writes
the ``grid.txt`` and ``udp.txt`` that a correct image would produce, which
helps when you debug a mismatch. With dropouts, host frames or an epoch
file it also writes ``frames.txt``, ``spi.txt`` and ``run.toml``, the stream
and readback packets where the model places them, and every optional item.

When the harness sends requests of its own (``+setup_us``: host 0 opens a
session with the nonce 0x48540001, and 100 us later arms the snapshot ring
and sets both stream bits), give the same time with ``--setup-us`` to
``stimulus``, ``check`` and ``expect``, so that the model predicts the
answers and the stream packets. Without it, the stream packets of such a run
fail the check.

The runner (``tools/run_scenario.py``) goes through four steps for each
scenario: a probe run with zero ADC data, the stimulus for the epochs that
the probe found, the full run, and the check. Without dropouts or host
frames the probe stops 50 us after ``c0`` settles. Otherwise it runs until
4 ms after the last clock return or host frame, so that it sees every
epoch and the status packet that starts it, and the full run must show the
same ``c0`` in every epoch.

``report.udp_frame`` builds the whole Ethernet frame of a datagram. The
device is 02:5c:a0:00:00:01 at 192.168.50.2, port 5000, and reports go to
192.168.50.1, port 5001, at the broadcast MAC address until the host sets its
own. The IPv4 header has DF set, TTL 64 and an identification that counts
datagrams from 0, and the UDP checksum is 0.

Testbench harness
-----------------

The top-level testbench places the image among the models of ``tb/models``
(``tb/top/board_models.sv``): the ZBT SRAM on the SRAM pins, the ADC and
tuner SPI models, and the flash model, clocked from the ``USRMCLK`` model in
``spi_control``. The tuner model drives ``tuner_lock``. A protocol error in
any model ends the run with ``$fatal``, which fails the ``run`` check.

While ADC register 0x00d holds 0x04, the harness sends the test pattern
instead of the capture. Every lane then has an eye of 25 ``DELAYF`` codes
around its own centre, the centres of the lane model in ``tb/models``, and
shows the wrong bit on either side of it, so that training must find both
edges. Outside the pattern the lanes change exactly at the quarter points of
the ADC clock, which every trained code samples correctly, so the capture
reaches the datapath unchanged.

The harness closes every run with these checks, each printed as ``PASS``
or ``FAIL`` with its figures, and with ``harness: N passed, M failed``. A
check that a testbench cannot run is printed as ``NOT RUN`` with its reason
and counted as skipped. The netlist testbench has no tap on the samples or
the deskew codes.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ``frames``, ``inter-frame gap``, ``RGMII setup and hold``, ``TXC period``
     - a frame is malformed, follows the one before by fewer than 12 bytes,
       or breaks the RGMII timing at the PHY
   * - ``report latency``, ``report c0``
     - a report leaves more than 1 ms after its interval's last sample, or
       carries a ``c0`` of no epoch
   * - ``reports counted``
     - a dwell status packet of event 2 or 3 counts a report of its dwell
       that has not arrived by the end of the run (packets within 1 ms of
       the end are left out), or a report of the dwell arrives that its
       intervals completed leave out
   * - ``clock stop on a report commit``
     - a stop with ``on_commit`` never comes, or the last clk_dp edge before
       the clock returns did not take a report record's last word
   * - ``c0``, ``PLL A ratio``, ``restart limit``, ``host frames``
     - see *Dropouts and datapath epochs* and *Host traffic*
   * - ``run``
     - a device model or the design stops the run, or the wall-clock limit
       is reached
   * - ``ADC samples``
     - a sample enters clk_dp that does not follow the one before it by
       exactly one ADC cycle, an epoch has no run of samples from its
       ``c0``, or samples stop more than 2 us before the end
   * - ``deskew codes``
     - the pattern was never sent, or a training leaves a lane off the
       centre of its eye
   * - ``SRAM writes``
     - over the longest stretch of writes without a pause of 10 us (at
       least 100 us long), the SRAM takes words at a rate more than 0.1 %
       away from the sample rate, or the bench armed the ring and no word
       was written
   * - ``bench requests``
     - the bench's own requests (below) are not answered with session 1
       and status ``OK`` for every write
   * - ``domain resets``
     - a frame-pipeline reset lasts other than four cycles, a stream or
       echo port of ``eth_tx`` is ready or a byte enters the receive frame
       FIFO while the logic behind it is in reset, an answer offered into
       an empty answer buffer is refused in the first cycle after a
       transmit reset, a clk_adc or clk_sram register answers
       ``DOMAIN_IN_RESET`` other than exactly while the datapath hold is
       set, a held frame starts later than one RXC period after its reset
       ends or never, or a count from ``[bench]`` is not met

The run also prints the rates: ADC samples taken per second and the number
dropped, SRAM words written per second, the live subband samples per
second, the number of reports and the worst report latency, and the
datagrams of each type.

The SRAM ring is stopped from power-up and the streams are off. A scenario
turns them on with ``[[host]]`` writes, which the model follows. With
``+setup_us=T`` (``run_scenario.py --setup-us``) the harness can also send
requests of its own as host 0, for a run that has no scenario behind it: an
open with its own nonce at ``T``, and 100 us later a request in session 1
that writes 1 to ``SNAP_CONTROL`` and 3 to ``STREAM_CONTROL``. The model
does not know of them, so its check of such a run fails on the streams.

``tb/top/selftest.py --binary BINARY --build DIR`` shows that every check
can fail. It runs a 100 us dropout just after ``c0`` and the bench requests,
which must pass, and then runs that must fail: the dropout against a 300 us
restart limit, a full run with the wrong ``c0`` list, a host frame after
the end of the run, an unparsed ``clock.txt``, and the faults planted with
``+plant=NAME`` (``sram_cke`` raises the SRAM clock enable, ``tuner_frame``
cuts a tuner frame short, ``sample_skip`` hides one sample from the tap,
``eye_centre`` expects every eye two codes higher, ``setup_session`` sends
the request in a session that was never opened, ``sram_rate`` expects
two SRAM words per sample, ``commit_late`` stops the clock one ADC cycle
after the commit that it was armed for, and ``report_unsent`` keeps the
first report from the harness's count of reports received). The last two
run on a 100 us stop armed for the first report commit, which must pass
without them. It runs four cases at a time and prints ``N passed, M
failed``.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

The wrapper watches the transmit and receive frame-pipeline resets inside
``eth_tx`` and ``eth_rx``, the clk_rx reset and the datapath hold, and
passes every edge, every port rule broken, the ports that offer a byte in
the first clk_eth cycle after a transmit reset, and every answer of the
clk_adc and clk_sram register slaves with the hold at its request. Cycle 0
after a hold is the first clk_ref cycle in which the hold is clear. For a
loss of lock the wrapper calls ``drop_lock`` of the PLL model, which clears
``LOCK`` and locks again ``pll_lock_us`` after the given time while the
outputs run on. The same keys exist for PLL B (``pll_b_unlock_us`` and
``pll_b_unlock_for_us``), and ``pll_b_lock_us`` gives PLL B a lock time of
its own, which also sets how long it takes to lock again.

The wrapper also watches the clk_eth reset as ``eth_tx`` takes it (no
source port may take a byte while it is held, and ``eth_resets`` counts
it), the command engine's reset at the engine's port against the first
lock of PLL B, the engine's answers to ``RX_OVERFLOWS``, ``TX_FRAMES``,
``REPORTS_SENT`` and ``REQUESTS_REFUSED`` with ``eth_in_reset`` as the
engine saw it, and the status words that ``dwell_control`` writes. The
harness then checks the following:

* The engine leaves reset 50 to 51 us after the first lock of PLL B (or
  after the end of the clk_ref power-up reset, if that is later), and
  it is never reset again once released.
* A clk_eth counter answers ``DOMAIN_IN_RESET`` exactly while the engine
  sees the clk_eth reset. ``eth_first_access_cycles`` bounds the clk_eth
  cycle of the first counter access after the reset, and
  ``eth_refused_answers`` is the least number of ``DOMAIN_IN_RESET``
  answers.
* Status packets arrive with rising sequence numbers, and a gap only where
  packets are missing. With two or more answered reads of
  ``STATUS_DROPPED`` (required by ``status_accounting``), its growth from
  the first read equals the packets written since then and not received,
  and none may go missing after the last read. The model check then
  accepts that many status packets missing.
* One frame cut within 2 us of the loss of lock of PLL B is not a frame
  fault. When the cut came after the payload's sequence number, the next
  datagram of that type must carry the same number, and ``eth_cut_type``
  names the payload type that must be cut (1 for a report).
* No datagram of ours comes twice, except a report or status packet whose
  first copy left between 64 ns before and 160 ns after the start of a
  clk_eth reset. That copy must be whole and is kept out of ``udp.txt``.

Run the scenarios with ``make tb-resets``, which CI runs after the other
scenarios on the same build, with the listed misses of
``tests/cases/known_misses.toml``. The eight take about 8 minutes of CPU.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Contents
   * - ``reset_tx_pipeline``
     - both streams on, a transmit reset requested inside a burst of grid
       stream packets (it waits for the packet in flight, and the next one
       waits through the reset) and one requested while a report is on the
       wire, each followed back to back by a read
   * - ``reset_rx_pipeline``
     - echo and register requests back to back, the second request a
       receive reset that waits for the frame arriving, the fourth request
       held for the first clk_rx cycle after the reset, and a later read of
       ``RX_FRAMES`` that still counts every frame
   * - ``reset_phy``
     - an echo request, an open and a request lost in the PHY reset at
       power-up, an open held for its first clk_rx cycle that gets session
       1, and ``RX_FRAMES`` counting only the frames after it
   * - ``reset_pll_a_unlock``
     - PLL A unlocked for 20 us in dwell 0, reads of ``DESKEW_STATUS``
       before, during and after the hold, one of them timed to reach the
       register file in cycle 0 after the hold, and a dwell table word read
       back
   * - ``reset_pll_b_first_lock``
     - PLL B locking at 150 us, long after the power-up reset, with the
       command engine held in reset until PLL B has held that lock for
       50 us, then an open and a request
   * - ``reset_pll_b_unlock``
     - the two event 3 packets of ``top_two_open_dwells`` waiting behind an
       echo reply when PLL B loses lock for about 2 us, the cut echo reply
       never sent (``answer_lost``), ``STATUS_DROPPED`` read before and
       after, a 64-read request of ``DEVICE_ID`` and
       ``TX_FRAMES`` run after the reset, its retry answered from the
       stored answer, and the next request of the session
   * - ``reset_pll_b_report``
     - PLL B unlocked for 0.5 us inside the report frame of a one-interval
       dwell, with its event 2 packet waiting and both streams on. The
       report is sent again with its sequence number, then the status
       packet. 64 reads of the clk_eth counters run through the reset, one
       of them in clk_eth cycle 0 after it, and ``STATUS_DROPPED`` is read
       before and after
   * - ``reset_pll_b_answer``
     - the setup of ``reset_pll_b_report`` with PLL B unlocked at
       5,095.0 us, while the engine writes the answer of the 64 reads into
       ``eth_tx``. The answer must arrive whole after the reset, its retry
       must get the stored answer, and the next request an answer of its
       own

The image drives ``phy_reset_n`` low only during its power-up reset, so
the PHY reset cannot be asserted later in a run. ``reset_phy`` therefore
sends its traffic through the power-up PHY reset and checks that clk_rx is
not reset again. A read during the PHY reset cannot be made, because
clk_eth and clk_ref are still in reset then.

``tb/top/reset_selftest.py --binary BINARY --build DIR`` shows that the
reset checks fail on bad inputs. It takes the stimulus of five of the
scenarios from the model and runs the harness on them, once as a control
that must pass and then with five cycles expected per frame-pipeline
reset, the port rules turned around (``+plant=reset_ports`` and
``reset_fifo``), the held frame one byte late (``held_late``) or due after
the reset, two receive resets expected, both transmit resets expected to
wait for a frame in flight, a first-cycle offer expected before any
transmit reset, the hold turned around for the register answers
(``reset_status``), the timed read moved 1.7 us later, the engine's
release after the first lock of PLL B counted as a fault
(``engine_early``), the clk_eth reset turned around for the counter
answers (``eth_status``), ``status_accounting`` without reads of
``STATUS_DROPPED``, one status packet received but left uncounted
(``status_lost``), the cut report expected with the next sequence number
(``resent_sequence``), a report taken for a copy (``frame_twice``), a
status frame expected cut, and 60 ``DOMAIN_IN_RESET`` answers expected. A
second control moves the loss of lock of ``reset_pll_b_report`` into the
report's inter-frame gap, where the report must come a second time and
pass.

Random power-up values
~~~~~~~~~~~~~~~~~~~~~~

The device starts every flop at its reset value or at 0, but the RTL
states only the initial values that it gives. ``make tb-power-up`` checks
that no kept state depends on a flop that has neither. It builds the
testbench again in ``build/tb-random`` with ``RANDOM_INIT=1``, where
Verilator starts every such flop at a random value
(``--x-initial unique``), and runs ``tb/top/power_up_test.py`` on twelve
seeds (``+verilator+rand+reset+2 +verilator+seed+N``). That build adds
``tb/top/sram_write_monitor.sv``, which prints the address of the last
word of every stretch of SRAM writes at the pins, and turns the
violations of the SPI models into printed lines.

Each seed powers up with the ADC clock from 20 us (``+adc_start_us=20``)
and nothing else for 2.5 ms. The host then opens session 1, arms the ring
with the register trigger alone and the seed's post count (1 to 400),
triggers it, reads ``SNAP_STATUS`` and ``SNAP_STOP_ADDRESS``, arms the ring
again, stops it with ``SNAP_CONTROL`` bit 2 and reads both again. The run
ends at 3 ms. A seed fails on any of these:

* a live or grid stream packet, because ``STREAM_CONTROL`` is never set
* a request that is not executed with status ``OK`` for every operation
* ``SNAP_STATUS`` other than stopped with the register trigger (0x08) or
  the stop (0x40) as its cause
* ``SNAP_STOP_ADDRESS`` other than one past the last word written at the
  pins before the read
* a failed harness check, a model violation or an RTL assertion first seen
  after PLL A has locked (80 us)

Faults first seen before PLL A locks are printed as notes, because there
the random start also reaches flops that the power-up resets clear on
their first clock edges. The ``c0``, ``ADC samples`` and ``deskew codes``
checks need a full run, and their taps record the random state of the first
clock edges, so they are printed as notes too. A run with every flop at 0
(``+verilator+rand+reset+0``) must pass, and two planted runs must fail: one
that also writes 1 to ``STREAM_CONTROL`` at 2,600 us, and one that expects
the stop address one word further. The runs take about 45 s on four jobs
after a build of about 70 s.

Full-length run
~~~~~~~~~~~~~~~

``make tb-full-length`` builds the testbench at the product settings (16
bursts per interval, threshold 40, a 1PPS second of 32,000,000 samples)
in ``build/tb-full-length`` and runs ``tests/cases/full_length.toml``: two
whole intervals and their reports (36 ms), with the snapshot ring, the live
subband and the grid stream turned on by the host at 2,600 us. The check
compares grids, reports, stream packets and SPI frames bit for bit, and the
target prints the rates of the full run. It runs outside CI and takes about
6 minutes on one core after a build of 3 to 7 minutes.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make model-test``
     - runs the tests in ``model/tests`` and fails if pytest is missing or no
       test ran
   * - ``make gen``
     - rewrites ``rtl/gen`` from the model
   * - ``make gen-check``
     - fails if ``rtl/gen`` differs from the generator output

The test suite takes about 90 s on one core.

Test figures
------------

Each figure below is printed by the named test (run with ``pytest -s`` to
see it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Test
   * - Peak sidelobes, worst cross-correlation
     - 14, 14, 14 and 20
     - ``test_consts.py::test_sequence_figures``, commit <to be filled>
   * - Prototype sum and peak tap
     - 2,097,150 and 98,214
     - ``test_consts.py::test_prototype_range``, commit <to be filled>
   * - Prototype gain at 0.75 MHz, worst stopband from 1.5 MHz
     - -6.02 dB, -99.6 dB
     - ``test_consts.py::test_prototype_response``, commit <to be filled>
   * - Best-bin loss within ±7.8 kHz, at ±9.77 kHz
     - 1.05 dB, 1.31 dB
     - ``test_bins.py::test_five_bins_cover_the_offset_range``, commit <to be filled>
   * - Requantizer loss at shift 5 (noise ratio, measured over 24 bursts)
     - 0.013 dB, 0.006 dB
     - ``test_bins.py::test_requantizer_loss``, commit <to be filled>
   * - Full-scale segment of 16 equal chips at ±127
     - ±2,032
     - ``test_dsp.py::test_full_scale_segment_is_2032``, commit <to be filled>
   * - Noise-only energy mean, +20 dB cell peak at the reset shifts
     - 1.3, about 9,300
     - ``test_scenarios.py::test_energy_headroom_of_the_reset_shifts`` and
       ``test_false_detection_rate_of_the_thresholds``, commit <to be filled>
   * - False detection per noise cell (B = 16, T = 40 and B = 2, T = 128)
     - 6.0e-8 and 3.8e-9
     - ``test_scenarios.py::test_false_detection_rate_of_the_thresholds``, commit <to be filled>

The response of the five bins against the offset of a noise-free cell, in dB
against bin 0 at zero offset, is printed by ``test_bins.py``:

.. list-table::
   :header-rows: 1

   * - Offset (Hz)
     - Bin -2
     - Bin -1
     - Bin 0
     - Bin +1
     - Bin +2
   * - -9,766
     - -1.31
     - -10.73
     - -15.42
     - -18.99
     - -17.47
   * - -7,813
     - -0.27
     - -4.14
     - -43.30
     - -13.91
     - -33.16
   * - -5,859
     - -1.05
     - -1.05
     - -10.30
     - -15.40
     - -18.56
   * - -3,906
     - -3.90
     - -0.07
     - -3.89
     - -39.20
     - -13.66
   * - -1,953
     - -10.17
     - -0.91
     - -0.90
     - -10.14
     - -15.20
   * - 0
     - -38.43
     - -3.83
     - 0.00
     - -3.82
     - -38.56
   * - +1,953
     - -15.21
     - -10.15
     - -0.90
     - -0.91
     - -10.18
   * - +3,906
     - -13.74
     - -38.38
     - -3.89
     - -0.07
     - -3.89
   * - +5,859
     - -18.61
     - -15.36
     - -10.33
     - -1.06
     - -1.05
   * - +7,813
     - -33.19
     - -13.94
     - -41.83
     - -4.13
     - -0.27
   * - +9,766
     - -17.54
     - -18.93
     - -15.39
     - -10.73
     - -1.31

Limits
------

The model runs the reset dwell from power-up, the sequencer's walk of the
table, and the restarts after dropouts and datapath resets. The times of
host writes and of loads between resets are estimates, which the 8 us margin
at block boundaries and the status packets' ``n_dwell`` guard. It does not
model 1PPS edges across a reset, a load while two dwells are open, the MAC
frame-pipeline resets, deskew trainings during a run or register triggers of
the snapshot, and it refuses scenarios that need them. The retune flag of
snapshot words is not predicted, so a readback must not cover a tuner frame. The grid saturation of the accumulator is
modelled, but legal energies never reach it, because 16 × 16,383 is less than
2^18 - 1.
