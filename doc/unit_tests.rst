Unit tests
==========

The unit tests drive the ports of one signal-path unit at a time in
Verilator and compare what comes out with the bit-exact model. For every
test a small Python script calls the model, writes the stimulus and the
expected results as text files, and the SystemVerilog testbench plays the
stimulus, compares every word it receives, and prints its own count of
passed and failed checks. A test passes only when the testbench closes with
at least one passed check, none failed, and a clean exit. A crash, an
assertion in the RTL, a time-out, a missing or unparsed file, or an expected
word left over at the end is a failure.

Running the tests
-----------------

Run every test with::

   make unit-tests

The target builds each testbench once per parameter set, runs the tests on
four jobs (set ``UNIT_JOBS`` to change this) and prints one line per item,
then ``N passed, M failed``. It exits non-zero on any failure, on a build
that fails, and when nothing ran. Each run keeps its vectors and logs in
``build/unit/<run>/``, and the verilated models are in
``build/unit/obj/``. From a clean build folder the whole target takes about
two minutes on four cores, about half of it in the builds.

Every test is also run once against a copy of its expected files with one
bit of one word flipped (``gen.py --corrupt``). That self-test passes only
when the testbench reports the mismatch as a failed check. The pending-write
test has a second self-test that raises an ``$error`` from inside the
simulation (``+selftest_error``) and passes only when that fails the run.

Tests
-----

The tests live in ``tb/unit/<test>/``, each with its ``gen.py``. The
testbenches of the search engine and the grid array are shared by several
tests and sit in ``tb/unit/lib/`` with the Python helpers.

.. list-table::
   :header-rows: 1

   * - Test
     - Unit
     - What it checks
     - Review row
   * - ``channelizer_rate``
     - ``dc_iq_correct`` and ``channelizer``
     - 16,000 samples of noise, DC offset, five tones and a full-scale
       stretch, fed at one sample per three clocks on average with gaps of 1
       to 5 clocks (about 10% back to back). Every corrected sample, exactly
       1,000 × 20 outputs in raster order with ``last`` on raster 19 and the
       frame tag of the first sample, and every output value from frame 32
       on. The correction matrix is not the identity. The same test runs
       with 22 rasters for 200 frames (``channelizer_rate_22``).
     - R6
   * - ``channelizer_reset``
     - ``dc_iq_correct`` and ``channelizer``
     - The ``channelizer_rate`` stimulus with a reset asserted in the middle
       of frame 500 while samples keep arriving. The four samples offered
       during the reset are lost, and the next one comes in the first clock
       after it ends. Outputs before the reset must match the model as far
       as they go. After it, the corrected samples and exactly 499 frames
       must match a fresh model run on the remaining samples, from frame 32
       on, with frame tags counted from the reset.
     -
   * - ``segment_saturation``
     - ``search_engine``
     - Requantizer shift 0 and subband input at full scale, so every sample
       is clamped. Each sequence is planted with -32,768 wherever its chip
       is -1, so that all sixteen products of a segment are +127 and the
       segment sums reach +2,032 (I) and -2,032 (Q). Long runs of equal
       full-scale samples and random full-scale input fill other rasters.
       Every broadcast update is compared with the model at energy shift 16.
     - R11
   * - ``block_boundary_cell``
     - ``search_engine``
     - Noise and fourteen cells whose peaks fall on the first and the last
       output of a visit, or one timing inside, in bursts 0 to 3, with
       frequency offsets on every bin. B = 2 and three intervals, so the
       dwell also ends inside a block. Every ``BCAST_UPDATE`` (raster,
       timing, update, first, final, interval, three energies), the number
       of updates before every ``BCAST_VISIT_END`` (384 inside the dwell,
       96 in the last block, 0 outside), the interval descriptors with their
       stamps and the dwell start and end events. It runs with 20 and with
       22 rasters (``block_boundary_cell_22``).
     - R11
   * - ``frame_counter_wrap``
     - ``search_engine``
     - ``FRAME_START`` is 2^32 - 1,500, so the frame counter wraps inside
       block 3 and inside the first burst period of the dwell. The same
       comparisons as ``block_boundary_cell``, with the first sample of each
       interval descriptor taken modulo 2^32 (0xFFFFFD24, then 3,268 and
       7,268).
     - R11
   * - ``search_reset``
     - ``search_engine``
     - A reset in the middle of the round of visits of block 9, with nine
       words offered during it. Updates before the reset must match the
       model as far as they go. The next word comes with a new dwell load
       (other shifts, B = 3, one interval) in the first clock after the
       reset, and from there every update, visit, descriptor and dwell
       event must match a fresh model run.
     -
   * - ``interval_edge``
     - ``grid_array``
     - A broadcast stream at the engine's own pacing (257 idle clocks before
       each visit, one round per block period) built from best-bin energies
       for B = 2 and three intervals. In two rasters a weak cell sits at
       timing 1999 and a cell 20 dB stronger at timing 0 starts with the
       second interval, and a third raster has the opposite case. Other
       rasters hold equal values that only the ranking key separates, a
       plateau of two equal cells, the largest energy, and rasters with
       three peaks or none. Every final cell on ``grid_tap`` and every word
       of the three report records, with ``record_ready`` high on half the
       clocks at random. It runs with 20 and with 22 rasters
       (``interval_edge_22``).
     - R7
   * - ``no_pending_write``
     - ``grid_array``
     - The same comparisons with the visits sent back to back, so that every
       scanner starts right behind its last final write, and strong values
       planted on the first and last timing of visits. The RTL assertions
       are built in (``--assert``), and a stale read would also show as a
       wrong final cell on the tap.
     - R11
   * - ``grid_reset``
     - ``grid_array``
     - A reset in the middle of the round of block 25, after two reports,
       while 16 broadcast words go by. The cells and records seen before it
       must match the model. A new run with visits back to back starts in
       the first clock after the reset and must give the final cells and
       three records of a fresh model run, with nothing left over from the
       interval that the reset cut.
     -
   * - ``eth_frames``
     - ``eth_tx``
     - Records written in clk_dp at 96 MHz and received from RGMII at
       125 MHz on both TXC edges. Preamble, SFD, FCS, IPv4 header checksum,
       IPv4 and UDP lengths, an inter-frame gap of at least 12 bytes, the
       report sequence number, and every byte against the model frame. Two
       records go in back to back, two are cut by a clk_dp reset (one in the
       middle and one before its last word) and must never appear, and the
       next record is offered in the first clock after each reset.
       ``record_ready`` must be low during the reset. It runs with 20 and
       with 22 rasters (``eth_frames_22``).
     -
   * - ``eth_backpressure``
     - ``eth_tx``
     - Four records written back to back into the empty buffer. Every record
       must leave the port, either at once or after ``record_ready`` has
       held it back.
     -

Results
-------

The figures below come from one run of ``make unit-tests`` from a clean
build folder (1 min 38 s on four jobs, including the nine builds).

.. list-table::
   :header-rows: 1

   * - Run
     - Checks passed
     - Simulation wall time
     - Result
   * - ``channelizer_rate``
     - 55,364
     - 0.2 s
     - pass
   * - ``channelizer_rate_22``
     - 11,300
     - 0.03 s
     - pass
   * - ``channelizer_reset``
     - 54,520
     - 0.3 s
     - pass
   * - ``segment_saturation``
     - 92,328
     - 0.8 s
     - pass
   * - ``block_boundary_cell``
     - 480,691
     - 3.3 s
     - pass
   * - ``block_boundary_cell_22``
     - 528,759
     - 3.5 s
     - pass
   * - ``frame_counter_wrap``
     - 338,410
     - 2.3 s
     - pass
   * - ``search_reset``
     - 356,531
     - 3.2 s
     - pass
   * - ``interval_edge``
     - 749
     - 4.5 s
     - pass
   * - ``interval_edge_22``
     - 821
     - 3.9 s
     - pass
   * - ``no_pending_write``
     - 749
     - 3.1 s
     - pass
   * - ``grid_reset``
     - 1,248
     - 7.6 s
     - pass
   * - ``eth_frames``
     - 5,902
     - 0.04 s
     - pass
   * - ``eth_frames_22``
     - 6,430
     - 0.1 s
     - pass
   * - ``eth_backpressure``
     - 1,956
     - below 1 s
     - pass

Every self-test caught its corrupted word, and the planted ``$error``
failed its run. The grid tests count one check per raster and interval for
the final cells and one per record word, so their totals are small although
they compare all 6,000 cells of every raster.

Fault found and fixed
---------------------

``eth_backpressure`` first failed. ``eth_tx`` held ``record_ready`` high
while its buffer of two records was full and then dropped the record that
did not fit, and because the report sequence number counts only the reports
that are sent, the host could not see the loss. The record buffer now holds
``record_ready`` low until a whole record fits, and the test passes.

Tests of the host side
----------------------

The targets below test the units of the host side, the streams, the
snapshot, the SPI masters, deskew training and the Ethernet side,
each against its own expectations from the specification, and each shown
failing once on a corrupted expectation.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make eth-rx-tests``
     - frames driven on both RXC edges: ARP, ICMP echo with one reply
       pending and a flood, command datagrams with answers looped back,
       bad FCS, runt, oversized and RX_ER frames, FIFO overflow, and clk_rx
       resets in mid-frame, at 20 and 22 rasters
   * - ``make command-test``
     - sessions, the replay rule, stale and future sequence numbers, a
       restarted host, two hosts, a retried reset request (exactly one
       reset), an access during a datapath reset, and the replay model's
       counterexamples M1 to M3. A request with the current session number
       and another nonce, and the old session 1 of a host from before the
       session counter wrapped, get ``CLOSED`` and run nothing (F4).
       Sequence number 65535 is followed by 1, the session counter goes
       from 2^32 - 1 to 1, and ``RESET_CONTROL`` bits 1 and 2 each give
       one pulse of their own. Eight addresses that carry the index of a
       clk_eth register with one of bits 7, 8, 9, 10, 11, 13, 14 or 15 set
       must go over the bus and answer ``NO_REGISTER``
   * - ``make stream-smoke``
     - ``stream_settings``, ``live_stream`` and ``grid_stream`` on a
       generated subband stream and generated scanner reads of 20 rasters:
       every live sample and grid value against its source, the headers,
       whole grids of the selected raster in every undisturbed interval,
       raster changes in mid-interval, full FIFOs, a clk_eth reset in
       mid-payload, a datapath reset, the streams switched off and on, and
       a register access in the first cycle after the clk_ref reset
   * - ``make dwell-control-test``
     - dropouts in the middle of a dwell, just after a dwell ended (C1),
       twice in a row and during the restart, and a load while an endless
       dwell runs, with the status packets, the new dwell number,
       ``n_dwell = 768`` after a reset and the stamp of every packet to the
       clock, at 20 and 22 rasters. A register reset is also placed so
       that ``rst_dp`` is first sampled 0 to 5 clk_dp edges after the edge
       on which ``eth_tx`` takes a report's last word (at 0 the word is not
       taken), each with the hold rising just after and just before a
       clk_dp edge. Event 3 must count a report inside an endless dwell,
       and the last report of a one-interval dwell must close it with
       event 2 and no event 3. Further register resets are planned to the
       clk_dp edge. ``rst_dp`` is first sampled from one edge before to
       four edges after the edge that issues a dwell's first interval
       descriptor, and the dwell must be loaded again under its number up
       to that edge and get events 1 and 3 after it. ``rst_dp`` is also
       first sampled 0 to 6 edges after the edge that raises
       ``dwell_ended`` (at 0 the dwell does not end). An endless dwell
       that a load ends after its first report must get event 2 with one
       interval completed from offset 1 on, and event 3 at offset 0. A one-interval dwell that ends
       before its report is committed must get event 3 with none. Both
       phases of the hold are used in every sweep. The ADC clock, and
       clk_dp with it, is also stopped for 5 to 29 us just after each clk_dp
       edge from three before to three after the one that issues a
       restarted dwell's first descriptor, from two before to three after
       the one on which ``eth_tx`` takes an endless dwell's first report
       (one before to two after for a one-interval dwell), and from three
       before to five after the one that raises ``dwell_ended`` for an
       endless dwell that a load ends after its first report. Each
       outcome must follow the table of dwell events for the strobe as the
       testbench sees it, and no strobe may be raised on the returned
       clock. The run counts RTL assertions instead of stopping at the
       first, and any assertion fails it. Two self-tests at 20 rasters
       must fail. ``dwell-control-selftest`` expects ``n_dwell = 769``
       for dwell 0 (``+bad_input``), and
       ``dwell-control-record-selftest`` sends records of four words
       (``+short_records``) and must stop on the ``dwell_datapath``
       assertion that a record ended before its interval word was taken
   * - ``make dwell-timer-test``
     - ``first_issue`` and ``end_issue`` of ``dwell_timer`` against the
       first interval descriptor and ``dwell_ended`` on the next edge, in
       every clock, and both events against the start and end frames that
       follow from each load, with frames of 20 words as the channelizer
       sends them. A load is placed in every clock from 22 before to 22
       after the frame step into a block boundary at which a loaded dwell
       is armed to start, with and without another dwell running and with
       idle gaps of 0, 1 and 28 clocks around that step. The armed dwell
       must start only when the load comes after the step. About 300
       further dwells (B = 1 or 2, with one or two intervals or endless)
       are loaded at random, half of them close to a boundary step, with
       resets in mid-frame, loads during a reset and in the first clock
       after it. Any RTL assertion
       fails the run. ``dwell-timer-selftest`` builds the testbench on a
       copy of ``dwell_timer.sv`` whose cut flag ignores a load in the
       clock before the step (``&& !dwell_load`` dropped), and passes only
       when the checks of the testbench fail on it. Both run with
       ``make dwell-control-test`` and take about a minute from a clean
       build folder
   * - ``make timebase-test``
     - the timebase against the model at real one-second spacing (CI runs
       four of the seven cases through ``timebase-test-ci``)
   * - ``make sequencer-smoke``
     - the walk of the dwell table with loop and stop, a host rewrite of an
       entry while the sequencer waits to read it, a dropout with the ADC
       programmed again and the cut dwell restarted with ``RESTART_UPDATE``
       within 1,674 us, a register reset, two open dwells, run set again
       during an endless dwell (U7), the stamps of events 1 and 2 to the
       clock, and the correction switch against the model. Run is also set
       while an endless dwell runs, and a dropout or a register reset then
       meets the walk's first entry in its settle time or after its load,
       before the loaded dwell starts. The cut dwell must get event 3
       naming the next number and restart from its own entry under that
       number, and the walk must then send the first entry's tuner word
       again, load it under the number after and start it within its
       settle time plus 500 us, with ``SEQ_STATUS`` reading the walk
       running at that entry
   * - ``make spi-smoke`` and ``make spi-test``
     - the ADC setup words in order, tuner frames, flash ID, read, erase,
       program with status polling, an erase and a program of a fallback
       sector refused while ``FLASH_UNLOCK`` is closed and accepted after it
       is opened, an erase that a protected block ignores and a program
       without the write-enable latch, both refused (U13), ``BUSY`` while a
       command runs, and mode 0 timing on all three buses against the
       device models of ``tb/models``
   * - ``make deskew-smoke`` and ``make deskew-test``
     - training on the ADC test pattern with every lane given its own skew
       and transition window: every code inside its eye, error-free capture
       on the pattern and on ordinary data, a lane without an eye reported,
       the codes kept through a datapath reset and a dropout (R1), a cut
       training dropped with the kept codes loaded (U5), and the first
       sample after a training marked (U12)
   * - ``make snapshot-smoke`` and ``make snapshot-test``
     - the ring against a ZBT SRAM model that fails on any access outside
       its protocol: every sample written at 32M words/s, the register,
       1PPS and clock-loss triggers, the post-trigger count, the stop
       address, the pause on a clock loss and a datapath reset, readback bit
       for bit including across the ring's end and just before a clock-loss
       trigger, the register stop (U2), the dropout flag after a training
       gap (U12), ``BUSY`` and ``DOMAIN_IN_RESET`` (R4). The readback must
       stay busy while its last bytes wait in the output slice of
       ``readback_packets`` after both packet slots are free
   * - ``make eth-smoke``
     - the three stream payload ports taking turns after reports, a clk_dp
       stop inside a record, eight transmit pipeline resets, and the
       ``RX_FRAMES`` and ``RX_ERRORS`` registers
   * - ``make eth-verify``
     - the record commit cut by a datapath reset and by a stopped clk_dp at
       16 points of a 229-word record (F1). A record whose last word was
       accepted before a stop or pause of clk_dp, also one of 800 us, must
       leave whole within 1 ms and while clk_dp is still stopped (E3). Each
       transmit and receive pipeline reset, the PHY reset and a clk_eth
       reset in mid-frame with a transfer in the first cycle after each, and
       every report within 1 ms with all streams and an echo flood running.
       Twelve echo replies meet
       a transmit pipeline reset that starts 5 clocks before to 6 clocks
       after their first offer, so the first byte waits in the slice of
       ``eth_rx`` through every clock of the reset and is also offered in
       the first clock after it. ``echo_ready`` must then be high while
       ``eth_tx`` has room, and every reply must arrive whole

Event stamps
~~~~~~~~~~~~

The dwell-control and sequencer testbenches stand in for ``timebase_dp``
with a stamp whose offset counts clk_dp cycles from the release of the
datapath reset, so it changes in every clock. The stand-in is registered
once in front of ``dwell_control``, as the stamp is registered in the
timebase, and a capture one clock early or late gives a stamp that is one
off. The dwell-control testbench also builds ``rst_dp`` and the record
stream as the top does. Its reset passes a ``reset_pipe`` behind the
synchronizer, as ``rst_dp_dwells`` does, and ``dwell_control`` sees the
handshake of the stand-in for ``eth_tx`` directly, with the ready held low
in reset as the record buffer holds it. The sequencer testbench, like the
top, feeds the record stream to ``dwell_control`` directly. The frame tag that the dwell
timer puts in the interval descriptors stays the stamp of the frame's first
sample (16 m in the dwell-control testbench, m in the sequencer testbench).
Every packet is compared exactly with the stamp below.

.. list-table::
   :header-rows: 1

   * - Event
     - Expected stamp
   * - 1, started
     - the frame tag of frame ``n_dwell``
   * - 2, after the commit of the last report
     - the registered stand-in on the edge that ends the clock in which
       ``dwell_control`` sees the report's last word accepted
       (``record_valid``, ``record_ready`` and ``record_last`` at its
       port), which is the stand-in of the clock before. In both
       testbenches, as in the top, that is the clock in which ``eth_tx``
       or its stand-in accepts the word
   * - 2, ended by a load after its last report
     - the registered stand-in on the edge that raises the dwell timer's
       ``dwell_ended`` strobe for the dwell, which is the stand-in of the
       clock before that edge
   * - 3, invalid
     - the clk_ref seconds when the reset began, offset 0 (dwell-control
       testbench only)

*Ports, registers and packets* (section Dwell status) gives the moment of a
dwell that a load ends only as the new dwell's ``n_dwell``, and does not say
at which stage of the datapath it is taken. The testbenches use the
``dwell_ended`` strobe, which is where the RTL ends the dwell, so that row
rests on the RTL and not on the specification.

Both testbenches fail when a stamp is expected one clock off. With the end
stamp expected two clocks later and the report stamp one clock later, the
sequencer testbench failed 11 checks in 5 of its first 8 scenarios and the
dwell-control testbench 24 checks in 4 of its first 13. That run came
before the walk-start and clock-stop scenarios were added and has not been
repeated on them. These faults are not in
the mutant table, because its rows are drawn by ``tools/mutate.py`` from a
fixed list of operators.

Not covered
-----------

The signal-path unit tests do not reset clk_eth. The search engine runs one dwell from
each reset, so dwell reloads while a dwell is running and the two settings
banks are left to the top-level scenarios. Grid saturation at 2^18 - 1 cannot be
reached with B = 2 and legal energies.
