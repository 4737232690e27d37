Thirteenth release run from a clean checkout
============================================

``make release`` ran from a fresh clone of ``b5af6f5`` with an empty
``build/`` and an empty home folder, seeds 4, 3, 2 and 5, committed seed 4
and ``PNR_LIMIT`` 12,600 s. Its RTL is that of ``83035df``: the dwell
events with enables of their own, the dwell timer's own reset copy, the
receive counters' answer toggle without an enable, and the command
engine's receive enables, the arbiter's grant and the grid reader's word
end registered a clock ahead. The seeds come from the exploration of that
netlist (``runs/pnr-32-event-enables``), and the release synthesized the
same netlist (every cell, connection and net equal, only the source paths
in the attributes differ). It took 2 hours 14 minutes. Summary in
``summary.txt``, step verdicts in ``checks.txt``.

The committed seed 4 and seed 3 meet the setup of every clock after the
hold pass. Seeds 2 and 5 miss clk_eth, and hold fails on every seed under
the assumed skew, so the release's seed rule, which counts hold, fails.
The summary tool of ``e37fa6f``, run again on this release's logs, adds
the rule on setup alone::

  release: rule, committed seed 4 and at least one other meet every clock: FAIL (others meeting: none)
  release: rule on setup alone, hold not counted: PASS (others meeting: 3)

.. list-table::
   :header-rows: 1

   * - Seed
     - Router (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - rgmii_rxc (MHz)
     - Hold failing
     - Result
   * - 4 (committed)
     - 1,034
     - 105.09
     - 137.48
     - 157.60
     - 2,566, worst -0.266 ns
     - every clock met; crossings 114 of 114; I/O budgets 201 of 201;
       bitstream packed (1,772,558 bytes)
   * - 3
     - 1,995
     - 101.25
     - 135.19
     - 137.36
     - 2,210, worst -0.425 ns
     - every clock met; crossings 114 of 114
   * - 2
     - 1,752
     - 105.54
     - 119.46
     - 168.04
     - 2,672, worst -0.236 ns
     - misses clk_eth; crossings 114 of 114
   * - 5
     - 2,104
     - 107.28
     - 122.04
     - 148.96
     - 2,038, worst -0.425 ns
     - misses clk_eth; crossings 114 of 114

The clock figures are those after the hold pass. Each first route gave
the figures of the exploration to the hundredth of a MHz. The hold pass
then lowered seed 4 from 106.53 to 105.09 MHz on clk_dp and from 138.91
to 137.48 MHz on clk_eth, and left seed 3 unchanged. It rerouted 8,362 to
8,999 of 9,147 to 9,555 targets in 4,366 to 4,702 s and found no free
path for 626 to 872. Every connection that fails hold passes without the
assumed 0.6 ns clock-tree skew (worst +0.175 ns, +0.334 ns on seed 4,
+0.364 ns on seed 2).

Seeds 2 and 5 miss clk_eth in the echo reply path of ``eth_rx``, the
paths of ``runs/pnr-32-event-enables``::

  seed 2, 8.37 ns
  clk-to-q  0.46  receive.reply_slices.near.spare_valid  (66,88)
  setup     0.36  receive.echo_reader.active.LSR          (99,48)

  seed 5, 8.19 ns
  clk-to-q  0.46  receive.reply_slices.far.spare_valid   (88,62)
  setup     0.36  receive.reply_slices.near.spare_valid.LSR (107,39)

Against the release of ``54673e4`` (``runs/release-12``):

.. list-table::
   :header-rows: 1

   * - Release
     - Seeds meeting every clock's setup
     - Worst clk_dp of those (MHz)
     - Worst clk_eth of those (MHz)
   * - ``54673e4``
     - none of 3, 4, 1, 2
     - no seed
     - no seed
   * - ``b5af6f5``
     - 4 (committed) and 3
     - 101.25
     - 135.19

The crossing check bounds the dwell events at 3.472 to 4.082 ns against
80 ns and the record lengths at 5.352 to 5.599 ns against 48 ns on the
four seeds::

  PASS held bus     clk_dp -> clk_ref     3.620 ns <  80.000 ns  dwell start, report and end events  (214 bits, clock skew included)
  PASS held bus     clk_dp -> clk_eth     5.599 ns <  48.000 ns  report record lengths  (48 bits, clock skew included)

Checks outside the routes (seconds): ``synth`` PASS (219); ``test`` PASS
(935), 36 of 36; ``coverage`` PASS (1,613), line coverage 91.5%;
``netlist-smoke`` PASS (1,627); ``tb-icarus-smoke`` PASS (381);
``tb-full-length`` PASS (264), 32.0000 Mwords/s into the SRAM, live
stream 2.0000 Msps, worst report latency 289.0 us; ``pins`` PASS (1).

``placement_seed4.png`` and ``excerpt_seed4.txt`` are from the committed
seed after the hold pass. Not checked: the 22-raster build on the full
device, and hold against a sourced clock-tree skew.
