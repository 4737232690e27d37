Receive side out of context with the echo reader stopped a clock late
=====================================================================

One full-device seed missed clk_eth (8.37 ns against 8 ns) in the echo
reply reader of ``eth_rx``. The ready of the inner reply slice
(``reply_slices.near.spare_valid``) formed the reader's take, then
``reader_take`` and the stop (``echo_stop``, the take of the last byte),
and the stop reached the synchronous resets of ``echo_reader``'s
``active``, its read pointers and its queue through ``rst || stop`` and
``rst || stop || start``. Those flops are spread by the placer, so 6.93 ns
of the path was routing. Out of context at ``83035df`` the same path is
the critical path of clk_eth on seeds 3 and 4 (seed 3)::

  clk-to-q  0.46  0.46  reply_slices.near.spare_valid_TRELLIS_FF_Q.Q
  routing   1.15  1.62  reply_slices.near.spare_valid (64,8) -> (72,6)
  logic     0.21  2.40  echo_reader.take_LUT4_Z.F
  logic     0.21  2.64  reader_take_LUT4_Z.F
  logic     0.21  3.25  reader_last_LUT4_C.F
  routing   1.15  4.41  reader_last_LUT4_C_Z[1] (72,6) -> (65,3)
  logic     0.21  4.61  reader_last_LUT4_C_Z_LUT4_D.F
  routing   0.74  5.36  reader_last_LUT4_C_Z_LUT4_D_Z (65,3) -> (65,6)
  setup     0.36  5.71  echo_reader.next_addr_TRELLIS_FF_Q_3.LSR

The stop is now a flop set in the clock after the last take. The reader
starts at address 0 with the reply length as its limit, and the byte
count that forms ``reader_last`` starts from the same length, so the last
byte taken is the last byte read. When it is taken the reader has issued
every read, holds no other word and has nothing in its two RAM stages.
In the clock after it, the reader is empty and issues no read because its
limit compare is already false. The limit cannot move in that clock,
because the parser writes ``echo_length`` only while ``echo_busy`` is
clear, and ``echo_busy`` clears on ``echo_done`` after the reply has left
``eth_tx``. The next ``echo_commit`` follows a new request through the
parser, many clocks later, so the late stop never meets a start. The
reply at the ports of ``eth_rx`` is therefore unchanged in every cycle.
``ram_reader`` is unchanged, so the frame FIFO and the packet buffer
readers that use it are not affected.

Two simulation checks in ``eth_rx`` cover the change. The first compares
the stop with the last take of the clock before. The second requires that
at the stop the reader has no word queued, no read issued, no read in
either RAM stage and no start. Each was seen to fail on a planted fault in
a scratch copy with ``make eth-rx-tests``. A stop tied low stopped the
20-raster run on the first check only, and a limit one byte past the reply
length stopped it on the second check only::

  [80428000] %Error: eth_rx.sv:379: Assertion failed in tb_eth_rx.receive: eth_rx: echo reader stop differs from the last take of the clock before
  [80428000] %Error: eth_rx.sv:382: Assertion failed in tb_eth_rx.receive: eth_rx: echo reader stopped with a word queued or a read outstanding

``make ooc-eth-rx ETH_RX_SEED=n`` ran on seeds 1 to 4 side by side, each
in a build folder of its own (``BUILD``), at ``83035df`` (before) and with
the change (after). clk_eth and clk_rx are timed at 6.0 ns. The slacks
come from ``tools/path_survey.py`` with a 1.5 ns margin, on a second
``nextpnr-ecp5`` run of the same netlist and seed with
``--detailed-timing-report``, which gave the same clk_eth figure on each.
The slice column counts the endpoints in ``echo_reader`` launched at
``reply_slices.near`` with less than 1.5 ns of slack.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_eth, before (MHz)
     - clk_eth, after (MHz)
     - echo_reader slack, before (ns)
     - echo_reader slack, after (ns)
     - slice endpoints, before
     - slice endpoints, after
   * - 1
     - 176.62
     - 178.83
     - 0.922
     - 1.324
     - 58
     - 0
   * - 2
     - 171.14
     - 175.32
     - 0.257
     - 0.957
     - 58
     - 0
   * - 3
     - 175.04
     - 175.19
     - 0.287
     - 1.155
     - 58
     - 0
   * - 4
     - 174.89
     - 181.95
     - 0.282
     - 1.499
     - 58
     - 0

clk_rx and clk_ref meet on every seed, before and after. After the change
no clk_eth critical path passes the reader's stop. The worst path of
every seed ends in the parser (``payload_end`` on seeds 2 to 4,
``command_left`` on seed 1). The worst path into ``echo_reader`` now
starts at ``parser.echo_length`` and ends at the reader's limit compare
(``more``). The slice's ready still reaches the reply byte count
(``echo_left``, ``reader_last``) and the stop flop, with at least 1.01 ns
to spare. The change adds 20 LUTs (991 to 1,011) and one flop (2,171 to
2,172). The cause of the extra LUTs was not traced.

With the change, ``make eth-rx-tests`` (3 of 3), ``make eth-smoke`` (4 of
4), ``make eth-verify`` (23 of 23), ``make lint``, ``make lint-eth`` and
``make lint-eth-verify`` pass, and so does ``make tb-scenarios`` (30 of
30, among them ``top_echo_flood``). That testbench is built without
``--assert``, and it was not confirmed that the two checks run in it. The
four-state run (``make tb-icarus-smoke``) was not repeated.

Full device
-----------

The change is not merged. It is kept in ``echo_stop.diff``, which applies
to ``b3f25b8``. The netlist of ``83035df`` with it was routed on seeds 4
and 3, the two seeds that met every clock without it
(``runs/pnr-32-event-enables``), with the release's floorplan and
settings and no hold pass. Both then miss clk_eth on other paths of the
same kind, a slice's ready through several LUT levels into a far
synchronous reset.

.. list-table::
   :header-rows: 1

   * - Seed
     - Time (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - clk_eth critical path
   * - 4
     - 2,583
     - 108.42
     - 117.30
     - answer slice ready through the command engine's send state into
       ``send_fetch`` reset (8.52 ns)
   * - 3
     - 1,994
     - 103.98
     - 123.37
     - stream index through the framer's payload byte select into
       ``framer.entry`` (8.11 ns)

Without the change the same seeds meet clk_eth at 138.91 and 135.19 MHz,
so the seeds move the misses between paths of this kind rather than the
change adding one. The change was left out of the release of ``b5af6f5``
so that the released netlist is the explored one.

