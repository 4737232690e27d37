Grid reader out of context with the word end flagged a clock ahead
==================================================================

Seed 3 of ``runs/pnr-31-report-event`` missed clk_eth at 115.18 MHz in the
grid stream's ``payload_reader``. The ready of the inner output slice
(``out_slices.near.spare_valid``) formed ``accept``, which met the byte
index and the header count in further LUTs before it reached the enables
of ``header_rest``, ``current`` and ``upcoming``. Out of context at
``2bf0b1a`` the critical path of clk_eth starts at the same ready on every
seed and passes five LUTs into the synchronous reset of ``header_rest`` or
``header_left`` (seed 3)::

  clk-to-q  0.46  0.46  reader.out_slices.near.spare_valid_TRELLIS_FF_Q.Q
  routing   0.68  1.14  reader.out_slices.near.spare_valid  (36,3) -> (39,3)
  logic     0.21  1.35  reader.accept_LUT4_Z.F
  ...
  logic     0.21  5.23  reader.header_rest_TRELLIS_FF_Q_LSR_LUT4_Z.F
  routing   0.79  6.03  reader.header_rest_TRELLIS_FF_Q_LSR  (45,8) -> (42,9)
  setup     0.36  6.38  reader.header_rest_TRELLIS_FF_Q_93.LSR

The reader now keeps three flags that are set on the accept of the third
byte of a word: ``word_end`` (byte index 3), ``header_due`` (byte index 3
with header words left) and ``fetch_due`` (byte index 3 with a fetch to
issue). The header count, the lane and the fetch count move only on the
last byte of a word, so each flag is exact in every clock out of reset,
and a simulation assertion in ``payload_reader`` checks it. The byte
index and the flags are now cleared by the reset. Nothing changes at the
ports.

``make ooc-stream STREAM_SEED=n`` ran on seeds 1 to 4 side by side, each
in a build folder of its own (``STREAM_DIR``), at ``2bf0b1a`` (before) and
with the change (after). clk_eth is timed at 6.0 ns and clk_dp at 7.8 ns.

.. list-table::
   :header-rows: 1

   * - Seed
     - grid_stream clk_eth, before (MHz)
     - grid_stream clk_eth, after (MHz)
     - grid_stream clk_dp, before (MHz)
     - grid_stream clk_dp, after (MHz)
     - live_stream clk_eth, before (MHz)
     - live_stream clk_eth, after (MHz)
   * - 1
     - 168.98
     - 180.54
     - 189.57
     - 181.82
     - 223.91
     - 234.69
   * - 2
     - 162.84 (fails)
     - 192.98
     - 170.33
     - 185.80
     - 214.55
     - 236.24
   * - 3
     - 156.69 (fails)
     - 195.50
     - 188.68
     - 181.16
     - 228.89
     - 243.72
   * - 4
     - 178.06
     - 198.26
     - 190.08
     - 177.27
     - 207.51
     - 229.94

Every clock of both streams is met on every seed after the change. The
live stream's clk_dp, which the reader does not touch, moved from 178 to
226 MHz before to 173 to 234 MHz after. The grid stream synthesizes to 411
LUTs and 695 flip-flops against 427 and 692 before.

No critical path starts at the slice's ready after the change. On every
seed the critical path of grid_stream's clk_eth now starts at ``start``
and passes four LUTs into the synchronous reset of ``upcoming`` or
``lane``, which yosys builds from the load and the enable together
(seed 1, 5.54 ns)::

  clk-to-q  0.46  0.46  reader.start_TRELLIS_FF_Q.Q
  logic     0.21  1.27  reader.load_LUT4_Z.F
  ...
  logic     0.21  4.35  reader.upcoming_TRELLIS_FF_Q_LSR_LUT4_Z.F
  routing   0.83  5.18  reader.upcoming_TRELLIS_FF_Q_LSR  (39,5) -> (35,7)
  setup     0.36  5.54  reader.upcoming_TRELLIS_FF_Q_8.LSR

The old and new readers were also run in lockstep on random traffic, with
random resets and stalls, for two million cycles in each of three
configurations (the grid and live parameters and a small one). Valid,
done, busy and fetch never differed, nor did the data, last and length
while valid or the fetch address after the first load. The lockstep
harness was not committed. It and the new assertion each failed on a copy
in which ``fetch_due`` followed ``fetches_any`` instead of the fetch
decision.

Seeds 1 and 3 were routed again with ``--write`` for ``tools/path_survey.py``
at a margin of 1.5 ns, and each reproduced its figures above. The survey
names the launch of the worst path into each endpoint.

.. list-table::
   :header-rows: 1

   * - Seed
     - Endpoints below 1.5 ns, launched in ``out_slices``, before
     - Endpoints below 1.5 ns, launched in ``out_slices``, after
     - Endpoints below 1.5 ns, launched elsewhere in the reader, after
   * - 1
     - 120 (worst slack 0.082 ns)
     - 0
     - 107 (worst slack 0.461 ns)
   * - 3
     - 198 (worst slack -0.382 ns)
     - 0
     - 7 (worst slack 0.885 ns)

The survey does not bound a path from the ready into an endpoint whose
worst path starts elsewhere, so a ready path with less than 1.5 ns of
slack could still hide behind one from ``start``.

The full-device route was not repeated, so whether clk_eth now closes in
the grid reader on seed 3 is not known. The path from ``start`` into the
synchronous resets was left as it is.
