Design review
=============

The plan was reviewed before any design work by reviewers who saw only the
requirements and the plan, and the plan was reviewed again after the first
fixes. Every finding below was shown with a concrete case, and the plan was
changed for each. The last rows are the counterexamples of the replay
model. A test marked "not written yet" is planned in the specification
(section Test plan). After the plan changed for the host side, the dwell
control and the channelizer lanes, it was reviewed once more, and those
findings are in the second table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The clock-return detector sat under the dropout reset, so the dwell
       never restarted, and every ``DELAYF`` lost its code.
     - blocker
     - The detector divider is never reset. The deskew codes live in the
       register file and are reloaded after each reset.
     - ``tests/cases/top_dropout.toml``, ``make deskew-test`` (trained
       codes kept through a datapath reset and a dropout)
   * - R2
     - A reset bit in clk_ref or clk_eth cleared its own handshake or the
       replay cache, so the request ran again after release or a retry
       reset twice.
     - major
     - Only the datapath and the MAC frame pipelines reset by register,
       after the answer has left. The register file, replay state and
       handshakes reset at power-up only.
     - ``make model``, ``tests/cases/top_register_resets.toml`` and
       ``top_register_resets_second.toml``
   * - R3
     - The restart table stopped at the block boundary and ran SPI and
       settle after lock, 1,663 us plus lock time in all.
     - major
     - SPI and settle run in parallel with lock, and the table runs to the
       last raster's first update. With the dwell timing of the arithmetic
       document and the load at frame 0 (F19) it is 1,810 us (1,823 us for
       22 rasters) for lock times up to 1,005 us.
     - ``tests/cases/top_dropout.toml``
   * - R4
     - The ring pointer and state reset with clk_sram, so the 65 ms before a
       dropout were lost.
     - major
     - Ring pointer, stop address and state are outside the dropout reset.
       Clock loss stops the ring with no post-trigger words.
     - ``make snapshot-test`` (clock loss with and without the trigger
       enabled, readback of the words before the loss),
       ``tests/cases/top_snapshot_clock_loss.toml``
   * - R5
     - One missed 1PPS edge left the seconds one behind for good, and a
       glitch put them one ahead, with stamps still valid.
     - major
     - An edge is accepted only 1 s +- 100 us after the last one, missing
       seconds are counted and flagged as holdover.
     - ``tests/cases/top_pps.toml``, ``tests/cases/top_pps_missing.toml``
   * - R6
     - Eight RAMs gave at most 288 bits per clock against the 341 that the
       channelizer history needs.
     - major
     - The history is held in 12 RAMs read 36 bits wide, since changed to
       one private copy per multiplier lane (F11). The total is
       164 of 208 RAMs (178 for 22 rasters).
     - ``channelizer_rate`` in ``make unit-tests`` (1,000 frames at 32 Msps,
       no frame dropped), and the DP16KD count of ``make ooc-front``
   * - R7
     - The visit that finalizes timing 1999 writes timing 0 of the next
       interval, so the peak test at the wrap and an end-of-interval read-out
       saw next-interval values.
     - major
     - The scanner holds ``v[0]`` and ``v[1]`` from its first final pass to
       its last, and feeds the grid stream from its reads.
     - ``tests/cases/top_interval_edge.toml``
   * - R8
     - A report built 0.4 ms after its interval could be stamped against an
       edge inside the interval, and two synchronizers on one pin could pair
       values of different edges.
     - major
     - 1PPS is sampled in clk_adc and travels with the samples. The stamp is
       frozen at each interval's first sample.
     - ``tests/cases/top_pps.toml``
   * - R9
     - With a short settle, dwell A's last block was visited under dwell B's
       settings, adding a 17th burst and the wrong shift.
     - major
     - Samples and visits carry their dwell number, clk_dp holds two
       settings banks, and each stage switches at the new dwell's first
       sample.
     - ``tests/cases/top_back_to_back.toml``
   * - R10
     - The dwell start moved with the phase of clk_ref, so no bit-exact check
       could be written.
     - major
     - The dwell status packet gives ``n_dwell`` and ``c0``, and the
       testbench aligns the model to them.
     - ``tests/cases/top_ref_phase.toml`` (clk_ref started 20 ns later,
       which moves ``c0`` by one cycle, grids and report bit for bit)
   * - R11a
     - The requantizer shift loaded at the dwell start scaled the first
       timings' history differently.
     - minor
     - The shift changes at ``n_q``, one block before the dwell starts.
     - ``tests/cases/top_requant_shift.toml``
   * - R11b
     - Strict ICMP priority let an echo flood hold a report past 1 ms.
     - minor
     - Reports and status go first, with at most one echo reply pending.
     - ``tests/cases/top_echo_flood.toml``
   * - R11c
     - The scanner could read a cell whose final write was still in flight.
     - minor
     - Each scanner starts after its own write pipeline retires the visit.
     - ``no_pending_write`` in ``make unit-tests``, with the grid array's
       simulation assertions enabled
   * - R11d
     - ``B = 1`` mixed two intervals in one ranker.
     - minor
     - ``B`` must be 2 to 16, and other values are refused.
     - ``tests/cases/top_register_resets.toml`` (write of ``B = 1``)
   * - R11e
     - Indices derived from a wrapping sample number jumped at the wrap.
     - minor
     - Timing, update index and block position are counters.
     - ``frame_counter_wrap`` in ``make unit-tests``
   * - R11f
     - A visit streamed one history sample too many and left its valid
       window undefined.
     - minor
     - 254 history samples and exactly 384 valid outputs per visit.
     - ``block_boundary_cell`` in ``make unit-tests``, and
       ``tests/cases/top_basic.toml``
   * - R11g
     - A sample saturated to -128 could overflow a 12-bit segment sum.
     - minor
     - Symmetric saturation to +-127.
     - ``segment_saturation`` in ``make unit-tests``
   * - C1
     - A clock loss just after a dwell ended lost its last report without
       marking it invalid, because the sequencer had moved on.
     - major
     - A dwell stays open until ``eth_tx`` has accepted its last report. On
       every datapath reset the open dwell is marked invalid and restarts
       (F8, F12).
     - ``tests/cases/top_dropout_after_dwell.toml``, and ``make
       dwell-control-test`` (dropout just after the dwell ended)
   * - C2
     - After one missing 1PPS edge the timebase never accepted another,
       since the window ran from the last accepted edge.
     - major
     - The window runs from the last accepted or counted second. Two
       consecutive edges 1 s +- 100 us apart realign both counts.
     - ``make timebase-test`` (a missing edge, a glitch as the first edge
       after reset, 2 ppm drift over a long outage)
   * - C3
     - A restarted host's first write was taken as a repeat, and a delayed
       copy of an older request ran again.
     - major
     - Sessions opened by a nonce, ``last + 1`` executed, ``last`` replayed,
       everything else refused.
     - ``make model``, ``make model-broken``
   * - C4
     - Seconds written by the host reached the stamps only after the next
       datapath reset.
     - major
     - clk_ref hands the next second's number to clk_dp in the middle of
       every second.
     - ``tests/cases/top_pps.toml`` shows the handover at every second.
       ``tests/cases/top_seconds_write.toml`` (a host write)
   * - C5
     - After a dropout a dwell could start on stale channelizer and delay-line
       history.
     - major
     - No dwell starts before subband sample 384 after a reset. With the
       dwell timing the first starts at 768 at the earliest.
     - ``search_reset`` in ``make unit-tests`` (a load in the first cycle
       after reset starts the dwell at sample 768), and every top-level
       scenario, which aligns the model on ``n_dwell = 768``, and
       ``tests/cases/top_dropout.toml``
   * - C6
     - The Gray pointer skew was bounded by the destination period.
     - major
     - The skew between the pointer bits, with clock-to-output and clock
       skew, must stay below one source period.
     - ``make crossings-selftest`` (``crossings_bad_gray_skew``), and
       ``make crossings`` on every routed seed
   * - M1
     - Replay model, first draft: a ``CLOSED`` answer carried only the final
       number, so a read that failed with ``DOMAIN_IN_RESET`` was reported
       as done.
     - major
     - The session table keeps the final request's success bit.
     - ``make model``, ``tests/cases/top_replay_closed_failure.toml``
   * - M2
     - Single-number rule: an early retry of a write ran again after the next
       request.
     - major
     - Sessions and the ``last + 1`` rule (C3).
     - ``make model-broken``, ``tests/cases/top_replay_early_retry.toml``
   * - M3
     - Single-number rule: a restarted host took the answer to its previous
       incarnation's request for its own.
     - major
     - Sessions (C3).
     - ``make model-broken``, ``tests/cases/top_replay_restart.toml``

Second review of the changed plan
---------------------------------

The changed plan was reviewed with only the requirements and the plan
documents, and its pin claims were checked against the device database.
"Fixed in the specification" means that the documents now state the
decision and the RTL does what they say. A row marked open is a known issue
until the RTL follows the rule. F9 and F14 are kept as stated limits.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A record's commit pointer walks one word per clk_dp cycle, 230
       cycles for a record. A datapath reset or a clock stop at word 100
       leaves clk_eth with part of a record, or a Gray value that was
       never sent. The reset table also said that a full buffer drops
       records.
     - major
     - A record must be published whole, as one Gray step per record in
       two 256-word slots, with the commit kept outside the datapath
       reset and the write address rewound to the last commit. A full
       buffer holds records back and drops only a record longer than
       planned. The RTL publishes a two-bit Gray record count, one step
       per record.
     - ``eth_frames`` and ``eth_backpressure`` in ``make unit-tests``
       for the reset and the hold, ``make eth-verify`` (a datapath reset
       and a clk_dp stop at 16 points of a record and its commit)
   * - F2
     - A write to ``SECONDS`` was defined three ways (next second, next
       second handed over at mid-second, current second with an
       immediate handover), so a stamp 0.3 s after the next edge could
       be 42 or 1001. A handover could follow another by one clk_ref
       cycle.
     - major
     - One rule, the model's. A write sets the current second of the
       clk_ref count, and while that count is locked the value plus one
       is handed to clk_dp at once. Handovers are at least four clk_ref
       cycles apart, longer than clk_dp needs to take the bus. Fixed in
       the specification, and the RTL does this.
     - ``make timebase-test`` for the handovers.
       ``tests/cases/top_seconds_write.toml``
   * - F3
     - A request with a datapath reset and a refused write gets
       ``CLOSED`` on retry, with the final number equal to its own and
       the success bit clear. The old rule told the host that nothing
       ran, although the reset did, and a second reset cut the restarted
       dwell.
     - major
     - With the final number equal to ``q`` the request ran. A clear
       success bit means that at least one operation failed and any
       other may have taken effect, so the host reads back, and a reset
       goes in a request of its own. Fixed in the specification. The
       Murphi model still has one operation per request.
     - ``tests/cases/top_replay_partial_closed.toml`` (a refused write
       and then the reset bit, the reset issued once, and the retry
       answered ``CLOSED`` with final number 1 and the success bit clear)
   * - F4
     - After a device restart the session counter starts again at 1. A
       retry from the old session 1 matches a new host's session 1 at
       ``last + 1`` and runs there, and the new host's own request is
       answered from the cache.
     - major
     - Every register request carries the session's nonce in bytes 12 to
       15, and a request runs or is replayed only when session and nonce
       both match. Otherwise it gets ``CLOSED`` with the final number
       unknown. The command engine checks the nonce bytes, and the session
       counter skips 0 when it wraps.
     - ``make command-test`` (another nonce, and session 1 of a host from
       before the counter wrapped).
       ``tests/cases/top_replay_device_restart.toml`` (retries with the
       old nonce before and after a new host opens session 1 get
       ``CLOSED`` with the final number unknown and write nothing, and
       the new host's request 1 runs)
   * - F5
     - After four newer opens a delayed copy of an open has a nonce that
       the device has forgotten, so it opens a session and closes the
       owner's.
     - minor
     - The sentence is limited to the four sessions of the table. The
       owner learns of the loss from ``CLOSED`` and opens again. Fixed
       in the specification, and the RTL behaves so.
     - ``tests/cases/top_replay_forgotten_nonce.toml`` (the delayed open
       refused after three newer opens and served after four, and the
       replaced owner's ``CLOSED`` with final number 1)
   * - F6
     - Sequence number 0 as the first request of a session repeats
       ``last = 0``, but no answer is stored.
     - minor
     - Sequence numbers run from 1, and 0 always gets ``RESYNC``. Fixed
       in the specification, and the RTL does this.
     - ``tests/cases/top_replay_forgotten_nonce.toml`` (number 0 gets
       ``RESYNC`` with last 0 as a session's first request and with
       last 1 after request 1, and does not run)
   * - F7
     - The reset table cleared the ADC cycle counter with the clk_adc
       reset, and the dropout sequence started it at the reset release,
       about 18,560 cycles after the clock's return, while ``c0`` was
       defined from the clock's first edge.
     - major
     - The counter is outside every reset and restarts at a fixed edge
       after the clock starts or returns, so cycle 0 is the clock's
       first edge and the count runs on through a register reset. The
       reset table, the dropout sequence and the ``c0`` field say so.
       Fixed in the specification, and the RTL does this.
     - ``tests/cases/top_dropout.toml``,
       ``tests/cases/top_register_resets.toml``
   * - F8
     - The register reset bit or a loss of lock in PLL A cut dwell 5 in
       interval 3, and nothing said whether an invalid packet was sent
       or under which number the dwell ran again.
     - major
     - Every datapath reset marks the open dwell invalid with event 3
       and restarts it under the next number. A reset between the load
       and the start sends nothing and loads the same number again.
       Fixed in the specification, and ``dwell_control`` does this.
     - ``tests/cases/top_register_resets.toml``, and ``make
       dwell-control-test`` (reset swept across the dwell start, 5,938
       passed with 20 and with 22 rasters)
   * - F9
     - The restart takes the entry's settle time, which the table
       accepts up to 65,535 us, so the 2 ms limit held only up to a
       settle time that was not stated.
     - minor
     - With the reset held through the settle (F19) the restart meets 2
       ms up to a settle time of 1,190 us (1,177 us with 22 rasters).
       That is 9 us less than the review found, because the load now
       comes at frame 0, 10 us after the release. The register accepts
       more, which is a known limit stated in the specification and the
       register table.
     - ``tests/cases/top_dropout_long_settle.toml`` (entry 0 rewritten to
       1,190 us before a dropout in dwell 0, last raster's first update
       1,932 us after the return with the assumed 1,000 us lock)
   * - F10
     - The crossing list had no row for the dwell settings, the dwell
       events, the status payloads into clk_eth, 1PPS into clk_ref, or
       the snapshot, deskew, RX counter and stream registers, and it
       disagreed with the crossing check page on the number of held
       buses. A 21-bit stop address read with no stated method can tear.
     - major
     - The clock and reset plan has one list with the method and bound
       of every crossing, built or planned, and the check page refers to
       it. A read-back register of another domain is copied on a toggle
       and returned as a held bus. Fixed in the specification. Planned
       held buses need ``HELD_BUSES`` entries when they are built, and
       the receive frame FIFO is not yet known to the check.
     - ``make crossings`` on a routed seed, ``make crossings-selftest``
   * - F11
     - The channelizer text still gave 12 banked RAMs and 22
       multipliers. With one private 512-word copy per lane, a schedule
       walking branches 0 to 31 reads branch 31's oldest tap after the
       next frame's sample has overwritten it.
     - major
     - The text describes 12 lanes, a private 512 x 36 copy each, 24
       lane multipliers (36 with the transform, 118 in all) and the read
       order. Branches are read from 31 down to 0, and sample ``j`` is
       written only after cycle ``floor((16 j + 15) / 12)``. Fixed in
       the specification, and ``polyphase_bank`` does this.
     - ``channelizer_rate`` and ``channelizer_reset`` in ``make
       unit-tests`` (every output from frame 32 on against the model)
   * - F12
     - Two dwells can be open at a clock loss, and the replacement of
       the younger one was unknown. Report flag bit 0 could never be
       set, nothing ordered event 3 after the dwell's reports, and a
       dwell could get both an ended and an invalid packet.
     - minor
     - Event 2 is sent at the commit of the last report, so a dwell gets
       event 2 or 3, never both. Two open dwells both get event 3 naming
       the dwell with which the sequencer resumes. Flag bit 0 always
       reads 0, a committed report may leave after event 3, and
       intervals completed says how many to expect. Fixed in the
       specification, and ``dwell_control`` follows two open dwells.
     - ``make dwell-control-test`` (dropout before and after the last
       report), ``make sequencer-smoke`` (a reset with two dwells open),
       ``tests/cases/top_dropout_after_dwell.toml``.
       ``tests/cases/top_two_open_dwells.toml`` (dwell 1 starts in the
       block after dwell 0's interval 0 and the clock stops 50 us later,
       and both invalid packets name dwell 2)
   * - F13
     - The pin plan said three pairs of bank 6 stay free. The device
       database shows 13 free pins, six pairs and W6.
     - minor
     - The prose lists the 13 pins. No table row changes. Fixed in the
       pin plan.
     - ``make pins`` checks every site. The free-pin list was read from
       the device database once
   * - F14
     - In holdover each count measures seconds with its own clock. Past
       0.5 s of drift (10,000 s at 50 ppm) a handover lands on the wrong
       side of the clk_dp second, and stamps are one second off.
     - minor
     - Stated as a known limit of the first release, because the model
       and the RTL share the handover rule.
     - none at the top level. Even with the testbench's 1 ms second, half
       a second of drift takes 10 s of holdover at 50 ppm, against the
       few milliseconds that a top-level scenario simulates
   * - F15
     - With ``DOMAIN_IN_RESET`` taken from a synchronized copy of the
       clk_dp reset, an access 80 to 120 ns after the release would
       still be refused, against the rule that the first cycle after a
       reset is ordinary.
     - minor
     - The register file decides from clk_ref's own hold of the datapath
       reset, so no access is refused after the release, and a write
       reaches the domain after it has left reset. Fixed in the
       specification, and the register file does this.
     - ``make dwell-control-test`` (reset in the first cycle after each
       reset ends). ``tests/cases/reset_pll_a_unlock.toml`` (``make
       tb-resets``, a read in the first clk_ref cycle after the hold)
   * - F16
     - The receive-side MAC frame-pipeline reset resets clk_rx, where
       ``RX_FRAMES`` and ``RX_ERRORS`` live, but the interface said that
       only the PHY reset clears them.
     - minor
     - Only power-up and the PHY reset clear them, and the
       frame-pipeline reset clears no counter. Fixed in the
       specification, and ``eth_rx`` does this.
     - ``make eth-verify`` (the receive pipeline reset inside and between
       frames, the PHY reset, both counters read through the register
       port). ``tests/cases/reset_rx_pipeline.toml`` and
       ``tests/cases/reset_phy.toml`` (``make tb-resets``)
   * - F17
     - With the clock-loss trigger disabled, a dropout was both not a
       trigger and a stop of the ring. A register reset cleared the SRAM
       I/O registers with two writes still waiting for their data cycle.
     - minor
     - The ring state and cause are outside the reset. An enabled
       clock-loss trigger stops the ring, and otherwise the ring pauses
       and goes on with the dropout flag. The stop address counts only
       words whose data cycle completed, and a register reset drains the
       write pipeline first, and the snapshot controller does this.
     - ``make snapshot-test`` and ``make snapshot-smoke`` (clock loss with
       the trigger on and off, a register reset in mid-ring),
       ``tests/cases/top_snapshot_clock_loss.toml``
   * - F18
     - An endless dwell has no ``n_end``, and clearing ``SEQ_CONTROL``
       bit 0 had no stated effect on a running dwell.
     - minor
     - Clearing run never cuts a dwell. An endless dwell runs until the
       next load or reset, and a load ends the running dwell at the new
       ``n_dwell`` with no report for the cut interval. The search
       engine ends a dwell at a new load and withdraws the descriptor of
       the cut interval.
     - ``tests/cases/top_retunes.toml`` and ``top_back_to_back.toml`` (a
       load ends the running dwell, with no report for the cut interval).
       ``tests/cases/top_endless_stop.toml`` (the run bit cleared during
       an endless dwell, which runs on with two intervals reported, then
       set again, which ends it at the new load)
   * - F19
     - The model loads the reset dwell at frame 0 after every datapath
       reset, while the restart waited for SPI and the settle time and
       loaded later.
     - minor
     - After a dropout the datapath reset is held until the settle time
       has ended, so every reset loads at frame 0 and ``n_dwell = 768``
       after every reset, as in the model. Fixed in the specification.
       The load at frame 0 and the hold through the SPI programming and
       the settle time are built.
     - ``make dwell-control-test`` (every load in frame 0, start at
       768), ``make sequencer-smoke`` (a dropout with the ADC programmed
       again), ``tests/cases/top_dropout.toml``
   * - F20
     - 2^32 mod 384 is 256, so after the sample number wraps (35.8 min)
       the counted block boundaries are no longer multiples of 384 of
       the reported number.
     - minor
     - Blocks are counted from the first frame after the reset, and the
       reported number is that count modulo 2^32. Fixed in the
       specification, and the search engine does this. The arithmetic
       document needs the same wording.
     - ``frame_counter_wrap`` in ``make unit-tests``. No top-level
       scenario, because the testbench cannot start the frame counter
       near its wrap without a change to the RTL, and 2^32 samples take
       35.8 min
   * - F21
     - A final-pass visit gives 4,608 bytes of grid data in 12 us, and
       the wire takes 9.9 us per packet, so one 512 x 36 RAM overflows.
     - minor
     - The grid FIFO holds one whole visit (4,704 bytes with headers) in
       three 2,048-byte RAMs, within the 8 MAC RAMs, because
       higher-priority frames can hold the wire for the whole scan.
       ``grid_stream`` keeps two visits of up to 512 timings, one
       1,024 x 18 RAM per sequence, and builds the headers as the
       packets leave.
     - ``make stream-smoke`` (full FIFOs drop whole visits),
       ``tests/cases/top_streams.toml`` (the grid stream bit for bit)

Review of the added units
-------------------------

The plan as changed for the register decoder and its slaves, the snapshot
controller, the SPI masters and flash, deskew training, the stream
payloads, the frame-pipeline resets, the restart timer and the withdrawn
interval descriptor was reviewed with only the requirements and the plan
documents. A row marked open is a known issue with the fix given, and
work goes on with it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - U1
     - A load that cuts a running interval both withdraws the newest
       descriptor and issues the new dwell's first one, with no stated
       order, so the wrong descriptor could be dropped. A cut exactly on
       an interval boundary, or inside the final pass of the interval
       (half of all cuts with B = 2), was not covered, so partial ranker
       and scanner state could reach the new dwell's first report.
     - blocker
     - The withdrawal is issued at the frame step that starts the new
       dwell, at least one cycle before that dwell's first descriptor,
       and only when the cut interval is incomplete. Every interval's
       first final visit starts at timing 0, so a scan that starts there
       queues a drop item that empties the ranker's slots, behind every
       entry of the cut interval. Both rules are stated in the units
       document.
     - ``tests/cases/top_retunes.toml``, ``top_back_to_back.toml``,
       ``top_cut_final_pass.toml`` (a cut after timing 911 of the final
       pass, which failed before the drop item with the cut interval's
       peaks in the next report, and the cut interval's finalised cells
       compared with the model)
   * - U2
     - With ``SNAP_TRIGGER_SOURCE`` bit 0 clear, an armed ring can be
       stopped only by a 1PPS edge or a clock loss, because a register
       trigger has no effect and a new arm is refused with ``BUSY``.
     - major
     - ``SNAP_CONTROL`` bit 2 stops a running or triggered ring at once,
       whatever the sources, and ``SNAP_STATUS`` bit 6 records the stop.
       The model predicts the answers and refuses to predict a readback
       after a stop.
     - ``make snapshot-test`` (case register stop: sources 0b100, a
       trigger with no effect, the stop, a stop during a readback and one
       after a trigger), ``model/tests/test_snapshot_stop.py``
   * - U3
     - A reset of one side of a stream or readback FIFO that cleared its
       Gray count would let the other side see stale packets.
     - major
     - Open: state in the reset table that the packet counts of every
       dual-clock FIFO are kept outside the reset of either side, as the
       record buffer does, and check the RTL against it.
     - ``make stream-smoke`` (clk_eth and datapath resets with a packet
       waiting), ``make snapshot-test`` (clk_eth and datapath resets
       during a readback)
   * - U4
     - The crossing table lacked the retune flag, the dwell-ended event,
       the training's SPI request, ``adc_ready``, ``answer_sent`` and the
       frame-pipeline reset requests, and said that the dwell settings
       change only during the hold.
     - major
     - Rows added to the crossing table in *Clocks and resets*, and the
       dwell settings between resets cross behind the load toggle.
     - ``make crossings-selftest``; ``make crossings`` on the routed
       seeds
   * - U5
     - A dropout during deskew training restarts the training after the
       release, which withholds samples for 0.63 ms, so the restart takes
       about 2,440 us against the 2 ms limit.
     - major
     - A cut training is dropped once codes have been trained, the cells
       take the kept codes at the release, and ``DESKEW_STATUS`` bit 14
       asks for a new request. A cut start-up training still runs again
       and misses 2 ms, a stated limit.
     - ``make deskew-smoke`` (first sample within 20 us of the release,
       no second sweep), ``make deskew-test`` (cut, kept codes, new
       request)
   * - U6
     - ``RESTART_UPDATE`` stops at event 1, but the 2 ms limit runs to the
       last raster's first update, 326 us later (339 us with 22 rasters).
     - major
     - Stated. The update happens in the grid array in clk_dp, which the
       timer cannot see, so the check is ``RESTART_UPDATE`` at most
       1,674 us (1,661 us with 22 rasters), in the restart arithmetic and
       the register table.
     - ``make sequencer-smoke`` checks the bound, and its self-test fails
       a 1,719 us restart that the old 2 ms check passed
   * - U7
     - Setting ``SEQ_CONTROL`` bit 0 again during an endless dwell sends
       the new tuner word at once, and the dwell is cut only at the next
       load, so the interval before the cut is reported with retuned
       samples.
     - major
     - Stated as a limit, because only a load ends a dwell and ending it
       at a block boundary needs a change of the dwell timer. The
       interface gives the outcome and tells the host to discard the
       running dwell's later reports or use a finite dwell.
     - ``make sequencer-smoke`` (tuner word sent while the endless dwell
       runs, which ends at the new ``n_dwell``)
   * - U8
     - The units section said that a transmit frame-pipeline reset
       empties the status buffer and drops waiting readback packets,
       while the reset table said that nothing waiting is lost.
     - major
     - The reset table's rule holds, and the RTL sends every waiting
       payload after the reset. The conflicting sentences are removed.
     - ``make eth-verify`` (transmit resets with each payload kind on
       the wire)
   * - U9
     - Sixteen ``ADC_SETUP`` words and the tuner word take 71.3 us of
       SPI, so with a 1,190 us settle the restart takes 2,011 us.
     - minor
     - Stated as a known limit: the settle limit holds for the two
       default words.
     - none
   * - U10
     - The two-packet status buffer can drop event 3 when a cut queues
       events 2 and 1 while a long frame is on the wire, and a loss of
       lock follows.
     - minor
     - A loss of lock no longer empties the buffer, so only a third
       packet queued behind two waiting ones is dropped. Open for that
       case: a deeper status buffer. A dropped packet is counted in
       ``STATUS_DROPPED``.
     - ``reset_pll_b_unlock``
   * - U11
     - A dropout stops clk_sram with up to two addressed writes pending,
       and a ring that resumes after a dropout may keep up to two
       unwritten words inside the record.
     - minor
     - The controller completes the pending writes when the clock
       returns, and the stop address counts only completed words. Open:
       a resumed ring flags only its first word, not the two it skipped.
     - ``make snapshot-test`` (clock loss with the trigger off)
   * - U12
     - Deskew training withholds about 20,000 samples with no flag in the
       ring.
     - minor
     - ``adc_capture`` sets ``sample_gap`` on the first sample after
       cycles without a write, and the snapshot sets the dropout flag on
       its word.
     - ``make snapshot-test`` (case training gap), ``make deskew-smoke``
       (one marked sample, the first after the training)
   * - U13
     - A flash that ignores an erase or program (block protection)
       clears its write-in-progress bit at once, and the command counts
       as done.
     - minor
     - The status is read after 0x06 and the command goes on only with
       the latch set, and the latch must be clear once the write ends.
       Otherwise the command ends refused (``FLASH_STATUS`` bits 1 and 2,
       not counted), after write disable. A flash that clears its latch
       when it ignores a command is not caught.
     - ``make spi-test`` (an erase of a protected block, a program with
       the latch held clear), ``make spi-smoke``
   * - U14
     - The SPI clock and the chip-select gap were given twice with
       different values, and ``BUSY`` was defined for the snapshot only.
     - minor
     - Each figure is stated once (6.25 MHz, the gap of the SPI device
       table), and ``BUSY`` covers every unit that is running a command.
     - ``make spi-test`` (mode 0 timing, the gap)
   * - U15
     - The block RAM table missed the flash page buffer and listed the
       readback buffer twice.
     - minor
     - Open: correct the table from the synthesized image (163 block
       RAMs at ``5646c41``).
     - ``make synth`` reports the count

Review of the changes for placement
-----------------------------------

The plan as changed to place the complete image (the paired combiner
products and registered multipliers, the shared framer with its stream
slices, the ranker result buffers in block RAM, the drop item of an
interval cut in its final pass, the snapshot stop, the training dropped at
a reset, the flash latch check, the RGMII receive delay and the floorplan's
block RAM groups) was reviewed with only the requirements and the plan
documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - V1
     - The paired combiner products and the multipliers' own registers
       appeared in no plan document, and the multiplier table still
       described products by cos 45 degrees as shift-and-add.
     - major
     - The combiner section of the units chapter and the multiplier
       table give the pairing, its exactness modulo 2^30 and the
       registered multipliers (78 in the combiners, 118 in all).
     - ``segment_saturation`` and ``block_boundary_cell`` in
       ``make unit-tests`` (bit for bit), ``make netlist-cell-test``
   * - V2
     - The device and host addresses cross from clk_ref into clk_eth
       through a 192-bit synchronizer that the crossing list does not
       name, and nothing holds a new device address until the answer of
       the writing request has left, as the interface promises.
     - major
     - The units chapter was wrong: the command engine holds the addresses
       in clk_eth and changes them only after ``answer_sent``, so they
       cross no clock. The two synchronizers that ``eth_tx`` and
       ``eth_rx`` still had for them are single registers now. Open: a
       top-level test of a ``DEVICE_IP`` write.
     - ``make command-test`` (addresses staged until the answer is sent)
   * - V3
     - Setting ``SEQ_CONTROL`` bit 0 again during an endless dwell reports
       retuned samples as valid intervals.
     - major
     - Stated limit, as row U7.
     - ``make sequencer-smoke`` (the stated outcome)
   * - V4
     - A dropout during the start-up training breaks the 2 ms restart.
     - major
     - Stated limit, as row U5; training within the settle wait is the
       open fix.
     - ``make deskew-smoke`` (a cut start-up training runs again)
   * - V5
     - The RGMII receive budget closes only for the nominal delay of the
       ``DELAYG`` code; with a tolerance like the ADC delay cells' the
       margins turn negative.
     - major
     - Open: recompute the code from the data sheet's delay step,
       tolerance and clock network delay, all assumed today.
     - none, the testbench PHY has no clock network
   * - V6
     - The block RAM groups of the grid tiles leave only 28 sites (14 at
       22 rasters) outside the Ethernet rectangle for the 32 clk_dp
       RAMs of the channelizer and the sample buffers, so some of them
       sit at the lower right, away from their logic.
     - major
     - Partly fixed. The tile block RAMs are now bound to their groups,
       which lets the placer converge on every seed. Where the other block
       RAMs go is listed in every run record: at 20 rasters the 20 sample
       buffers sit in rows Y70 and Y82, 14 of them inside the Ethernet
       rectangle, so their select now takes two registered steps
       (``d855e92``); at 22 rasters six channelizer history RAMs also move
       to the upper right. At 22 rasters clk_dp is met on seed 1 of
       ``94ab881``, the only one of three seeds routed to the end.
     - ``runs/pnr-11-bound-rams``, ``runs/pnr-12-rasters22``,
       ``runs/pnr-21-rasters22``
   * - V7
     - The reset documents still described separate framers, and nothing
       stated that an ARP or echo reply whose prepared frame a transmit
       frame-pipeline reset discards is offered again.
     - major
     - The shared framer takes no payload byte before its grant, and the
       reset clears the source select and the ARP flag, so such a reply
       is framed again. Stated in the reset chapter. Open: a test that
       resets while an ARP reply is prepared.
     - ``tests/cases/reset_tx_pipeline.toml`` (streams and reports); the
       ARP case has no test yet
   * - V8
     - A ranker that closes an interval while its result buffer is still
       full (a clk_eth reset longer than about 3B ms) has no stated
       outcome.
     - minor
     - Open: drop that interval's results and count the lost report, and
       test a long clk_eth reset.
     - none yet
   * - V9
     - The block RAM total left out the flash page buffer, and the
       floorplan's free-site count mixed 20 and 22 rasters.
     - minor
     - The table gives 185 and 201 of 208 with the page buffer and the
       reason for the rankers' 20 block RAMs, and the floorplan gives 68
       sites for 45 block RAMs at 20 rasters and 54 for 47 at 22.
     - ``make synth`` reports the count
   * - V10
     - The Ethernet region takes the streams' FIFOs whole, although the
       floorplan said their clk_eth side, and its fill figures were of
       an older netlist.
     - minor
     - The floorplan says that the FIFOs move whole, with the fill of
       ``85bb9bb``.
     - the fill lines of ``flow/floorplan.py`` in every ``make pnr``
   * - V11
     - The write-enable latch check assumes a flash that leaves the latch
       set when it ignores a protected command, and write disable (0x04)
       is missing from the command table.
     - minor
     - Corrected in the interface document (section Configuration
       flash): the latch behaviour is marked as assumed for the part the
       board will carry, 0x04 is in the command table, and the host is told
       to read back every erase and program.
     - ``make spi-test`` (the modelled behaviour)
   * - V12
     - After a reset cuts a training, test-pattern samples can reach the
       datapath before the pattern-off frame ends, and the place where
       ``DESKEW_STATUS`` bit 14 survives resets is not stated.
     - minor
     - Open: hold the datapath reset until the pattern-off frame has
       ended, and list bit 14 among the kept items.
     - none yet

Review of the timing fixes
--------------------------

The change from ``fdee966`` to ``00a282a`` (the registered sample stamp,
the framer started on the select, the report builder's extra compare stage
and the Ethernet rectangle from row Y60) was reviewed against the
requirements, the specification and the Python model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - W1
     - No test could see a report or end stamp taken one clock early or
       late, because the benches' stand-in stamp changed once a frame.
     - major
     - The dwell-control and sequencer benches count the stamp in clk_dp
       cycles through one register and compare every stamp exactly.
     - ``make dwell-control-test``, ``make sequencer-smoke``, both
       failing on the planted early captures (``runs/stamp-timing-01``)
   * - W2
     - ``tools/path_survey.py --clock clk_dp`` took the clock buffer's
       input net on the full device.
     - minor
     - The survey prefers the promoted ``$glbnet$`` net.
     - the surveys of ``runs/pnr-20-merged-paths`` and
       ``runs/pnr-21-rasters22``
   * - W3
     - eth_tx was timed out of context at 160 MHz, not a third above
       125 MHz.
     - minor
     - Both Ethernet units are timed at 6.0 ns.
     - ``runs/ooc-eth-04-payload-register``
   * - W4
     - The documents said that the framer starts on the select alone,
       although it is also masked in the clock after a handover.
     - minor
     - Corrected in the units document.
     - none (text)
   * - W5
     - The new report builder assertion cannot fire in the present RTL,
       because ``limit`` is written only for sum words.
     - minor
     - Each registered peak flag is compared with a reference compare of
       the same clock. The reference limits are whole products of the
       threshold and the noise sum, and the compare reads the live one.
     - ``make unit-tests`` (``interval_edge``, ``grid_reset``,
       ``no_pending_write``), failing on a threshold term taken twice and,
       in the last two, on a limit selected with the previous word's
       sequence
   * - W6
     - The Ethernet rectangle from row Y60 was not routed before it was
       kept, and the fill figures were of an older netlist.
     - major
     - The move stalled strict legalisation on five of eight seeds. The
       rectangle is back at row Y56, and the floorplan script stops on a
       region whose flip-flops need more than 70% of its tiles.
     - ``runs/pnr-20-merged-paths``
   * - W7
     - ``eth_tx`` repeats one select argument three times and holds two
       near-identical checks, and ``mk/eth.mk`` lists the common files by
       hand.
     - minor
     - Each source offers one payload word (last, length and byte), into
       which its select is ANDed once, and the MAC and IP address are
       steered as one word. One task checks the stream and framer selects.
       ``mk/eth.mk`` reads ``rtl/common/sources.f`` and
       ``rtl/eth/sources.f``.
     - ``make eth-smoke``, failing on a framer offer without the close mask
       and on a stream select not cleared after the last byte; ``make
       lint-eth``; ``make ooc-eth`` on seed 1 (clk_eth 177.34 MHz)

Review of the open floorplan
----------------------------

The change from ``c3543fb`` to ``9b4aea1`` (no Ethernet rectangle, only
the receive synchronizers held at the RGMII pins, synchronizer pairs in
one tile, two register stages in the report and answer streams, the
command engine's reset copy and the readback packet builder's split slot
flags) was reviewed against the requirements, the floorplan document and
the change itself. The register slice of the dwell status payload came
after the review and was not part of it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - P1
     - The pairing step that moves a first flop to a neighbouring tile
       counted the pair as moved, named no pair and reported none left
       apart, although a pair in neighbouring tiles has missed the
       settling bound.
     - major
     - Each pair left in two tiles is listed by name. The order of the
       steps is kept, because the routes of this floorplan were placed
       with it, and the crossing check bounds every pair from the route.
     - ``make crossings`` on every routed seed (``runs/pnr-25-open-floorplan``)
   * - P2
     - The document credits the echo reply and readback payload slices
       and the registered page compare to this change, and names no route
       of it.
     - major
     - Those three are on main since ``5e1ec7d``, ahead of this change,
       and the document says so. It now names the command engine's reset
       copy and the split slot flags, and the routes are recorded.
     - ``runs/pnr-25-open-floorplan``
   * - P3
     - At 22 rasters the rest of the die may pass the script's 70% tile
       limit, and the block RAMs outside the tile groups fill 89% of their
       sites.
     - major
     - Measured on the netlist of ``9b4aea1`` at 22 rasters: 6,870 of
       10,089 flip-flop tiles (68%), 62,134 of 80,712 logic sites (77%),
       48 of 54 block RAM sites. The limit is not reached, with a margin of
       2 points.
     - the floorplan lines of a 22-raster placement of ``9b4aea1``
       (``runs/pnr-25-open-floorplan``)
   * - P4
     - The block RAM sites reserved at the lower right keep no Ethernet
       logic near them any more, and at 22 rasters no spare site is left
       west of about X65.
     - minor
     - Open, listed in the known issues.
     - none yet
   * - P5
     - The receive synchronizer rectangle holds 126 tiles for 10 tiles of
       flip-flops, and the placer could pile other cells along its edge.
     - minor
     - The routed block fill shows no pile-up there: 58 to 85% around it
       on seed 10 of the RTL of ``80f5fe0`` with the floorplan of
       ``b2e5919``. The timebase rectangle shows one along
       its east edge (94 and 98%). Both stay listed in the known issues.
     - ``runs/pnr-25-open-floorplan``
   * - P6
     - The document's check after a floorplan change used one seed.
     - minor
     - Four seeds, and the crossing check on each.
     - none (text)
   * - P7
     - A rectangle whose prefixes claim nothing, or a netlist without
       synchronizer stages, passed silently.
     - minor
     - Both stop nextpnr.
     - both seen to fail on a renamed prefix and a stage pattern that
       matches nothing (``runs/pnr-25-open-floorplan``)
   * - P8
     - The document did not say that the skew between the bits of a Gray
       pointer is bounded after the pairing moves.
     - minor
     - The crossing check bounds it from the routed delays, and the
       document says so.
     - ``make crossings``
   * - P9
     - Several sentences did not match the change (fill units, the count
       of failing pairs per seed, the header of the pairing script, the
       rectangle's position).
     - minor
     - Corrected.
     - none (text)
   * - P10
     - No test was named for the new handshake and reset timing.
     - minor
     - The readback builder's flags fail ``make snapshot-test`` when either
       pointer is held at slot 0; the status register slice failed ``make
       dwell-control-test`` and ``make sequencer-smoke`` in a first version
       that ended packets on the wrong flag; the report and answer stages
       and the engine's reset copy run in every top-level scenario and in
       ``make tb-resets``.
     - ``make test``

Review of the reset and event changes
-------------------------------------

The plan as changed for the dwell events, the reset copies, the command
engine's first reset, the status output and the walk start after a reset
was reviewed with only the requirements and the changed plan documents.
The review saw a first version in which every clk_dp reset copy asserted
without a clock edge (row E1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - E1
     - Reset copies that assert without a clock edge feed event strobes
       and handshakes kept outside the reset, so a register reset near a
       clk_dp edge can tear an event between its toggle and its registers.
     - serious
     - The copies follow their synchronizer on clock edges again. Only
       ``dp_stopped``, raised one clk_ref cycle after ``clock_lost`` has put
       PLL A in reset, sets them without an edge, so they are set while
       clk_dp is stopped and when it returns.
     - ``make dwell-control-test`` (clock stop in each clk_dp clock around
       each event strobe, no strobe on the returned clock; register resets
       planned two edges behind the hold); the simulation assertion in
       ``scanner_top`` failed on a planted flag raised from the hold
   * - E2
     - After a PLL B reset the kept output slices would start the resent
       status frame in mid-packet.
     - moderate
     - No fault. ``eth_tx`` keeps every word it has taken in its packet
       buffer until the frame counts as sent and frames the packet again
       from there, and the slices hold only words it has not taken yet.
     - ``reset_pll_b_unlock`` (status packets kept or counted)
   * - E3
     - A report counted at the accept is published to clk_eth one clk_dp
       edge later, so a clock stop in that cycle sends it only when the
       clock returns, possibly after 1 ms.
     - moderate
     - Fixed. The length register and the record count step are written on
       the edge that takes the last word (specification, section Record
       commit).
     - ``make eth-verify`` (a clk_dp stop and a pause of 1,100 us and of
       800 us right after the last word, with the report required to leave
       while clk_dp is stopped), ``top_dropout_on_commit`` (an ADC clock
       stop of 800 us on the edge that takes a report's last word)
   * - E4
     - The length-word write and count step after the accept are not kept,
       so a reset would publish a stale length.
     - moderate
     - No fault. The length register and the count step are written on the
       edge that takes the last word, and neither takes the reset.
     - ``make dwell-control-test``, ``top_register_resets``, ``make eth-verify``
   * - E5
     - A walk start armed again after a reset retunes inside a restarted
       finite dwell.
     - moderate
     - As specified for every walk start, which cuts the running dwell,
       finite or endless, at the new dwell's ``n_dwell``. The sequencer
       section says so for the restarted dwell.
     - ``make sequencer-smoke`` (walk start met by a reset)
   * - E6
     - The sequencer section gave two times for a dropped ``SEQ_FIRST``.
     - moderate
     - The text now separates a later step of the walk, which runs after
       the restarted dwell, from a walk start, which is armed again.
     - none (text)
   * - E7
     - ``first_lock_hold`` clears on the first synchronized lock sample, so
       a lock that chatters at power-up releases the engine on an unsettled
       clk_eth.
     - moderate
     - The flag clears only after the lock has been held for 50 us, as the
       supervisor requires of PLL A.
     - ``reset_pll_b_first_lock`` (release 50 to 51 us after the first
       lock, checked in every top-level scenario)
   * - E8
     - A write that crosses into a domain leaving reset has 8.75 ns of
       slack between the reset removal and the write path, which no check
       bounds as a difference.
     - moderate
     - Open, in the known issues.
     - none yet
   * - E9
     - The 2 ms restart figure is not derived in the reviewed documents.
     - moderate
     - No fault of the change. The specification derives it (Sizes and
       budgets, restart budget).
     - ``top_dropout``, ``top_dropout_long_settle``
   * - E10
     - The drain text of the dropout sequence gave a wrong last strobe and
       a one-cycle wait.
     - minor
     - Rewritten for copies that follow their synchronizer.
     - none (text)
   * - E11
     - The dwell event table defined ``k`` by a sampled reset that the
       first version no longer had.
     - minor
     - The copies are sampled again, so the definition holds.
     - ``make dwell-control-test``
   * - E12
     - The list of initial values leaves out the flags that now form the
       event strobes.
     - minor
     - No fault. The strobes are gated by the timer's reset copy, which
       starts set, and the flags are reset while it is held.
     - ``make tb-power-up`` (twelve random power-up states)
   * - E13
     - "Cycle 0 is the first returning edge" cannot hold for every phase of
       the never-reset detector divider.
     - minor
     - Open, to be checked against the harness's ``c0`` check.
     - none yet
   * - E14
     - The crossing list named the PLL A lock for the LEDs only.
     - minor
     - Corrected.
     - none (text)
   * - E15
     - "Each row holds for that domain on its own" cannot be tested for
       clk_adc, clk_dp and clk_sram.
     - minor
     - Reworded: each row gives that domain's part of the common reset.
     - none (text)
   * - E16
     - The status buffer's room while PLL B is unlocked is not derived, and
       event 3 can be the packet dropped.
     - minor
     - Open, as row U10. A dropped packet is counted in
       ``STATUS_DROPPED``.
     - ``reset_pll_b_unlock`` (count)

Review of the held clk_ref reset synchronizer
---------------------------------------------

The floorplan change that claims the clk_ref reset synchronizer for the
timebase region was reviewed against the requirements and the floorplan
document alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - S1
     - The document said only the assert path gets longer, but the nets
       from ``power_up`` to the chain and from the chain to the loads east
       of X64 get longer too, and nextpnr times ``LSR`` as one clk_ref
       path.
     - minor
     - Corrected. Every load is clocked by clk_ref, and clk_ref reaches
       71.33 to 76.64 MHz against 25 MHz on the three routed seeds.
     - ``runs/pnr-30-congestion`` (seeds 1, 3 and 4)
   * - S2
     - The net's driver was claimed whatever its kind, so a LUT driving
       ``rst_ref`` after an RTL change would pull the flip-flop of its
       slice into the region.
     - major
     - The script stops nextpnr unless a flip-flop drives the net from
       ``Q``.
     - ``make floorplan-selftest`` (``driver_not_flop``)
   * - S3
     - A missing net stopped nextpnr with a lookup error that did not name
       it.
     - minor
     - The script names the missing net. The check runs on the packed
       netlist in CI.
     - ``make floorplan-selftest`` (``missing_net``)
   * - S4
     - A renamed ``reset_ref`` instance would claim nothing and raise
       nothing, because the timebase rectangle still claims other cells.
     - major
     - Every prefix of ``units`` must claim a cell, and ``net_drivers`` is
       described under How cells are assigned and Changing the floorplan.
     - ``make floorplan-selftest`` (``prefix_claims_nothing``)
   * - S5
     - The region fill figures were those of an older netlist.
     - minor
     - Updated from ``make floorplan-check`` on the netlist of ``777feda``
       (timebase 50 of 240 flip-flop tiles).
     - ``make floorplan-check``
   * - S6
     - The plan gives no routed evidence that the change shortens routing.
     - minor
     - Seeds 3 and 4, which stalled, routed in 1,096 and 3,281 s and seed
       1 in 1,005 s instead of 3,786 s. Seeds 2, 5, 6 and 7 were not
       routed with it, which stays open.
     - ``runs/pnr-30-congestion``
   * - S7
     - The chain's last stage might not be paired or judged as a
       synchronizer stage.
     - minor
     - No fault. ``power_up`` is a clk_ref register, so ``reset_ref`` is
       no clock crossing, and its stages are timed by nextpnr as clk_ref
       paths.
     - clk_ref in every routed seed
   * - S8
     - Loads of ``rst_ref`` that are not asynchronous resets see its
       assert at any time.
     - minor
     - No fault. ``power_up`` asserts only from configuration until its
       count ends, while every clk_ref register still holds its
       configuration value. The change leaves this as it was.
     - ``make tb-power-up``
   * - S9
     - A load of ``rst_ref`` in another clock domain would be an untimed
       crossing that the move changes.
     - minor
     - No fault. All 1,555 flip-flops on ``rst_ref`` are clocked by
       clk_ref in the packed netlist of ``777feda``.
     - none (read from the packed netlist)

Review of the record published on its last word
-----------------------------------------------

The change that writes each record's length into a register of its slot
and steps the record count on the edge that takes the last word was
reviewed against the requirements and the changed plan alone (the Record
commit section, the report buffer's reader and the crossing bound of the
lengths).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - B1
     - ``ahead`` is loaded from the read count of the cycle before, so an
       idle reader could fetch an unpublished slot right after a record.
     - high
     - No fault. The reader also needs ``settled``, registered from its
       idle state, so it idles for one cycle after every record and every
       reset, in which ``ahead`` is loaded with the new read count.
     - ``make eth-verify`` (order and sequence checks, one record at a
       time and back to back)
   * - B2
     - A clk_eth reset that cleared the counts or the synchronizers would
       send old records again or jump the Gray free count by two bits.
     - high
     - No fault. The sent and free counts are set only at power-up, the
       synchronizers take no reset, the reset loads the read count from
       the sent count and ``settled`` holds the fetch for a cycle after it.
     - ``make eth-verify`` (``eth_resets``), ``reset_pll_b_report``
   * - B3
     - A clk_eth reset between a report's last byte and the step of the
       free count sends the report a second time.
     - moderate
     - As specified. The reader rewinds to the oldest record not yet sent,
       which is sent again with the same sequence number (specification,
       section Resets of single domains).
     - ``make eth-verify`` (``eth_resets``)
   * - B4
     - A datapath reset that cleared the clk_dp copy of the free count
       would let a record overwrite an unsent one.
     - moderate
     - No fault. That synchronizer and its binary copy take no reset.
     - ``make eth-verify`` (first-cycle offers after every reset)
   * - B5
     - The outcome of a datapath reset first sampled on the accept edge
       was not given.
     - moderate
     - ``record_ready`` is low in reset, so no word is taken on that edge
       and the record is lost and not counted. The count step, the length
       write and the report event all follow the same accept. The Record
       commit section now says so.
     - ``make eth-verify`` (resets cut after every edge from word 225 to
       the closing cycles)
   * - B6
     - A record longer than a slot would be counted as committed but not
       sent, and its length would wrap.
     - moderate
     - No fault in this design. Elaboration checks the record size against
       the slot (255 words), and writes stop at the slot's end. The report
       builder section states the outcome.
     - none (elaboration check)
   * - B7
     - The six-edge count depends on which edge loads the length.
     - moderate
     - The length registers load on the edge that leaves ``LENGTH``: two
       synchronizer flops, the binary count, ``ahead``, the fetch that
       leaves idle, the wait state and ``LENGTH`` give six edges after the
       first flop.
     - ``make crossings`` (``report record lengths``)
   * - B8
     - The 48 ns bound leaves out setup and jitter.
     - low
     - As for every held bus, the figure is the routed arrival with the
       clock skew. The margin (3.50 ns out of context against 48 ns)
       covers setup and jitter many times over.
     - ``make crossings``
   * - B9
     - A runt clk_dp edge as PLL A loses its reference could split the
       record count from its Gray copy, which no reset repairs.
     - moderate
     - Open. The image assumes that PLL A's output edges stay whole while
       its reference stops, as every clk_dp register kept outside the
       reset does. The data sheet gives no figure for it.
     - none
   * - B10
     - A transmit stall longer than the builder can hold has no stated
       outcome.
     - moderate
     - Outside this change, which leaves the back-pressure path as it
       was. Open.
     - none
   * - B11
     - The RAM word bound has no figure.
     - low
     - The crossing check computes it from the routed pointer chain
       (section Block RAM of *Clock-domain crossings*).
     - ``make crossings``
   * - B12
     - The crossing row of the record buffer did not list the free count.
     - low
     - No fault. The free count has its own row in *Clocks and resets*.
     - ``make crossings``
   * - B13
     - The text called two different counts "counted", used an undefined
       commit pointer and gave a reason for the closing cycles that did not
       hold.
     - low
     - The Record commit and report builder sections and the RTL comment
       now say that the closing cycles let the registered slot check see
       the new count.
     - none (text)
   * - B14
     - Registers set only at power-up need initial values for the
       four-state run.
     - low
     - No fault. They have initial values, and the length registers are
       read only after their slot is published.
     - ``make tb-icarus-smoke``
   * - B15
     - A clk_dp stop in the middle of a record without a datapath reset
       delays the report by the stop.
     - low
     - No fault. A stop long enough to matter sets ``clock_lost``, which
       resets the datapath before the clock returns (*Clocks and resets*,
       section Reset synchronizers).
     - ``top_dropout``, ``top_dropout_on_commit``
   * - B16
     - The length register of the other slot changes while the reader
       loads from the selected one.
     - low
     - No fault. The selected length does not depend on the other slot,
       as a LUT RAM read does not depend on the entry being written. The
       netlist was not inspected for it.
     - none
