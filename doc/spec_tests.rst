Test plan
---------

Top-level scenarios live in ``tests/cases`` and run in the Verilator
testbench against the model. Every reset is tested alone, in mid-traffic,
and with an access in the first cycle after the reset ends. The scenarios
marked "not written yet" are planned, and their rule is already fixed
above. The review table in ``doc/design_review.rst`` maps each finding to
one of these rows.

.. list-table::
   :header-rows: 1

   * - Scenario
     - What it shows
     - State
   * - ``tests/cases/top_basic.toml``
     - cells in several rasters, every sequence and bin, match the model
     - written
   * - ``tests/cases/top_noise.toml``
     - noise only, with one 1PPS edge
     - written
   * - ``tests/cases/top_interval_edge.toml``
     - a weak cell at timing 1999 and a stronger one at timing 0 from the
       next interval
     - written
   * - ``tests/cases/top_pps.toml``
     - 1PPS edges inside intervals, one sample either side of an interval
       start, and a glitch
     - written
   * - ``tests/cases/top_dropout.toml``
     - ADC clock dropouts of 100 us and 5 ms, the deskew codes read back
       unchanged, restart within 2 ms at the data sheet's lock time and the
       worst block phase
     - written
   * - ``tests/cases/top_dropout_after_dwell.toml``
     - a dropout in the first block after a dwell ends, its last report marked
       invalid and the dwell restarted
     - written
   * - ``tests/cases/top_dropout_on_commit.toml``
     - an 800 us dropout whose last clk_dp edge commits a report, which
       must leave within 1 ms of its interval's end or go uncounted in the
       invalid packet
     - written
   * - ``tests/cases/top_dropout_long_settle.toml``
     - a dropout with the entry's settle time at the limit of 1,190 us, the
       restart within 2 ms
     - written
   * - ``tests/cases/top_two_open_dwells.toml``
     - a reset while one dwell waits for its last report and the next one
       runs, both marked invalid with the same replacement number
     - written
   * - ``tests/cases/top_endless_stop.toml``
     - an endless dwell with run cleared, which runs on, then ended by a new
       load, with no report for the cut interval
     - written
   * - ``tests/cases/top_retunes.toml``
     - three entries of the table at different tuner words, shifts,
       thresholds and matrices, one interval each, with cells of their own
     - written
   * - ``tests/cases/top_correction.toml``
     - a gain and phase imbalance with a DC offset, corrected by the matrix
       of an entry, and the DC removal applied from a datapath reset
     - written
   * - ``tests/cases/top_cut_final_pass.toml``
     - a load that cuts an interval inside its final pass, the cut interval
       withdrawn and the cells ranked before the cut kept out of the next
       dwell's report
     - written
   * - ``tests/cases/top_streams.toml``
     - the live subband and the grid stream of one raster each, bit for
       bit, both moved to other rasters in mid-run
     - written
   * - ``tests/cases/top_snapshot_clock_loss.toml``
     - the ring stopped by a clock loss and the words before the stop read
       back
     - written
   * - ``tests/cases/top_snapshot_dropout.toml``
     - the ring on a planted ramp, a 5 ms dropout, the stop address and the
       65 ms before it read back word for word, once with the clock-loss
       trigger enabled and once with it disabled
     - not written yet
   * - ``tests/cases/top_snapshot_register_reset.toml``
     - a register-requested datapath reset while the ring runs, no word
       written from an undriven bus, and the ring going on after it
     - not written yet
   * - ``tests/cases/top_pps_missing.toml``
     - one 1PPS edge left out just before an interval start, so that
       interval is stamped in holdover with the right second, and the next
       edge accepted again. Edges at a new phase and realignment: not
       written
     - written
   * - ``tests/cases/top_seconds_write.toml``
     - a seconds value written while the timebase is locked, taken by the
       clk_ref count at once and seen in the stamps from the next edge of
       the clk_dp count, with no datapath reset. A write late in a second:
       not written
     - written
   * - ``tests/cases/top_holdover_drift.toml``
     - short seconds and clk_ref far enough off that the counts drift apart
       by more than half a second, the stamps following the stated limit
     - not written, because the drift takes about 10 s of simulated time
   * - ``tests/cases/top_back_to_back.toml``
     - dwells with zero settle and different shifts and ``B``
     - written
   * - ``tests/cases/top_ref_phase.toml``
     - a capture with clk_ref at another phase matches the model once it is
       aligned to ``c0`` and ``n_dwell`` of the status packet
     - written
   * - ``tests/cases/top_requant_shift.toml``
     - a retune from shift 5 to shift 3, with cells at timings 0, 127 and
       253 of the new dwell, whose history was scaled with the new shift
     - written
   * - ``tests/cases/top_echo_flood.toml``
     - an ICMP echo flood across three interval ends, each report within 1 ms
     - written
   * - ``tests/cases/top_host.toml``
     - ARP, echo, two sessions, replayed answers, stale and skipped numbers,
       a closed session, a refused open and a move of the device address
     - written
   * - ``tests/cases/top_grid_stream.toml``
     - the grid stream of one raster behind a full-size frame, a report and a
       status packet, with no grid packet lost
     - not written yet
   * - ``tests/cases/top_sample_wrap.toml``
     - the sample counter preloaded just before its wrap
     - not written, because the testbench cannot preload the counter
   * - ``tests/cases/top_register_resets.toml``
     - a datapath reset as the first request after power-up with one retry,
       exactly one reset and one answer, the open dwell marked invalid and
       restarted at sample 768 with ``c0`` running on, then a refused write
       of ``B = 1``
     - written
   * - ``tests/cases/top_register_resets_second.toml``
     - the same with the reset as the second request
     - written
   * - ``tests/cases/reset_*.toml``
     - each domain reset alone in mid-traffic (the two frame-pipeline
       resets, the PHY reset, a loss of lock in PLL A and in PLL B, and
       PLL B's first lock), register accesses during it answering
       ``DOMAIN_IN_RESET`` and in the first cycle after it executed. The
       eight scenarios are listed in *Bit-exact model* (section Resets of
       one domain), and a datapath reset and a clock stop around a record's
       commit are covered by ``make dwell-control-test``
     - written
   * - ``tests/cases/top_mac_reset_counters.toml``
     - the MAC frame-pipeline reset between received frames, with
       ``RX_FRAMES`` and ``RX_ERRORS`` read back unchanged
     - not written yet
   * - ``tests/cases/top_replay_early_retry.toml``
     - a write, the next write, and then a delayed copy of the first, which
       must get ``RESYNC`` and not run, so a read returns the second value
     - written
   * - ``tests/cases/top_replay_restart.toml``
     - a host restart in a new session, whose request 1 runs afresh, and a
       delayed copy of the old request 1, which gets ``CLOSED``
     - written
   * - ``tests/cases/top_replay_closed_failure.toml``
     - a request with a refused write, the session replaced, and the
       retry's ``CLOSED`` answer reporting the failure
     - written
   * - ``tests/cases/top_replay_partial_closed.toml``
     - a datapath reset and a refused write in one request, its answer lost,
       the session replaced, the retry's ``CLOSED`` answer with the final
       number equal to the request and the success bit clear
     - written
   * - ``tests/cases/top_replay_device_restart.toml``
     - a request retried across a restart of the device, after another host
       has opened a session with the same number, which gets ``CLOSED`` and
       never runs
     - written
   * - ``tests/cases/top_replay_forgotten_nonce.toml``
     - a delayed open arriving after four newer opens, which opens a session,
       and the replaced owner reopening after ``CLOSED``, and a request with
       sequence number 0 in a fresh session answered ``RESYNC``
     - written
   * - ``tests/cases/top_dwell_table_race.toml``
     - a whole-entry rewrite in one request while the sequencer loads that
       entry, which must use the old or the new entry and never a mix
     - not written yet
