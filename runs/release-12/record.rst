Twelfth release run from a clean checkout
=========================================

``make release`` ran from a fresh clone of ``54673e4`` (the record buffer
that publishes a record on the edge that takes its last word) with an empty
``build/`` and an empty home folder, seeds 3, 4, 1 and 2, committed seed 3
and ``PNR_LIMIT`` 12,600 s. It is the first release with the clk_ref reset
synchronizer held in the timebase region. The four routes ran side by
side, two threads each, while the CI checks, coverage and the simulations
ran on the same machine. Summary in ``summary.txt``, step verdicts in
``checks.txt``.

The release fails: every seed misses the setup of one clock, and hold
fails on every seed under the assumed skew.

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Hold failing
     - Result
   * - 3 (committed)
     - 2,468
     - 95.76
     - 136.04
     - 2,711, worst -0.425 ns
     - misses clk_dp by 0.03 ns; crossings 114 of 114; I/O budgets 201 of
       201; bitstream packed (1,783,338 bytes)
   * - 4
     - 945
     - 97.66
     - 115.98
     - 2,321, worst -0.266 ns
     - misses clk_eth and rgmii_rxc (113.84 MHz); crossings 114 of 114
   * - 1
     - 3,224
     - 105.95
     - 112.55
     - 2,367, worst -0.425 ns
     - misses clk_eth; crossings 114 of 114
   * - 2
     - 1,958
     - 107.55
     - 124.02
     - 2,492, worst -0.425 ns
     - misses clk_eth by 0.06 ns; crossings 114 of 114

The clock figures are those after the hold pass. Every seed routed, in 945
to 3,224 s, and none reached the routing limit. The hold pass rerouted
8,264 to 8,887 of 9,036 to 9,564 targets in 4,115 to 4,226 s and found no
free path for 648 to 1,047. Every connection that fails hold passes
without the assumed 0.6 ns clock-tree skew (worst +0.175 ns, +0.334 ns on
seed 4). The hold pass lowered seed 4's clk_eth from 125.34 to
115.98 MHz and left clk_dp and clk_eth of the other seeds as routed.

The misses, each with its path:

- Seed 3, clk_dp, 10.44 ns. The record buffer's reset copy enters
  ``record_ready`` and the dwell datapath's ``take``, which then travels
  34 columns west to the LUT that enables the report event
  (``dwells.report_send``) and 27 columns back east to the dwell
  datapath's word counter (8.80 ns of routing). Synthesis gives that one
  LUT the 123 held registers of the report event, its toggle, the word
  counter and the record buffer's closing logic, so the placer puts it
  between loads about 30 columns apart. Seed 4 reaches clk_dp at 97.66 MHz
  on the same LUT, through the buffer's ``close_count``.
- Seed 4, rgmii_rxc, 8.78 ns. The receive counters' answer toggle takes
  the clock enable of the 64 held counter bits, whose LUT sits 42 columns
  from the toggle, the path of seed 4 of ``525e1b2``.
- Seed 4 after the hold pass and seed 1, clk_eth. The command engine's
  receive decisions (``receiving``, ``header`` enables, 8.62 and 8.89 ns),
  fed from the receive FIFO's count or the answer toggle's reset, pass
  four LUT levels with 7.5 ns of routing.
- Seed 2, clk_eth, 8.06 ns. The framer slice's ``spare_valid`` reset, the
  path of seed 6 of ``runs/release-11``.

Checks outside the routes (seconds): ``synth`` PASS (183); ``test`` PASS
(947), 36 of 36; ``coverage`` PASS (1,447), line coverage 91.4%;
``netlist-smoke`` PASS (1,533); ``tb-icarus-smoke`` PASS (342), 3 passed;
``tb-full-length`` PASS (221), 32.0000 Mwords/s into the SRAM, live
stream 2.0000 Msps, worst report latency 289.0 us; ``pins`` PASS (1).

The crossing check finds the new held bus of the record lengths, 4.940 ns
against 48.000 ns on seed 3 (48 bits), and bounds the record RAM at
33.054 ns instead of 43.382 ns, because the reader now enables the RAM four
clk_eth edges after the record count's first flop instead of five::

  PASS held bus     clk_dp -> clk_eth     4.940 ns <  48.000 ns  report record lengths  (48 bits, clock skew included)
  PASS ram          clk_dp -> clk_eth     6.243 ns <  33.054 ns  ethernet.buffer.ram.g_wide.ram  (ethernet.buffer.sync_commit, 0 + 4 cycles and pointer arrival 1.054 ns, store 5.043 ns, clock skew 1.200 ns)

Against the exploration of the same floorplan on the RTL of ``777feda``
(``runs/pnr-30-congestion``, first routes, no hold pass):

.. list-table::
   :header-rows: 1

   * - Seed
     - ``777feda`` clk_dp / clk_eth (MHz)
     - ``54673e4`` clk_dp / clk_eth (MHz), first route
   * - 3
     - 112.08 / 128.82
     - 95.76 / 136.04
   * - 4
     - 111.67 / 130.40
     - 97.66 / 125.34
   * - 1
     - 113.53 / 126.21
     - 105.95 / 112.55
   * - 2
     - not met, clk_eth 119.99
     - 107.55 / 124.02

The shared event LUT existed before the change (the routed netlist of
``2d40afc``, seed 1, gives ``dwells.report_send`` the same loads and the
closing sequence's commit flag), so the change moved the placement rather
than the logic. Not checked: the 22-raster
build and the hold figures against a sourced clock-tree skew.
