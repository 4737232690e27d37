Routes of the faster grid tiles and the kept broadcast copies
=============================================================

Two netlists were placed and routed on seeds 1 to 4 with ``make
pnr-seeds``, side by side with the release run of ``e49195a``, twelve
routes on the machine at once:

- ``dc8ddb2``: the grid tiles of ``f60e292`` (scanner word register, ranker
  compares two clocks ahead, report builder ready registered) and the
  snapshot and command engine changes of ``473209b`` and ``a500544``.
- ``1c5cc23``: the same with every register of the grid broadcast tree
  kept through synthesis (``flow/broadcast_copies.ys``), 57,018 flip-flops
  against 50,074.

One seed of each finished routing. The others still had 88,000 to
129,000 arcs queued after 74 to 104 minutes of routing, with the router
ripping up about as many arcs as it routed, and they were stopped to make
room for the next netlist. Stopped seeds have no routed figures.

.. list-table::
   :header-rows: 1

   * - Netlist, seed
     - clk_dp
     - clk_eth
     - clk_sram
     - rgmii_rxc
     - adc_clk
     - clk_ref
     - Crossings
   * - ``dc8ddb2`` seed 4
     - 105.49
     - 119.72 (FAIL)
     - 92.50
     - 150.11
     - 114.43
     - 54.35
     - 111 of 111
   * - ``1c5cc23`` seed 3
     - 92.00 (FAIL)
     - 115.63 (FAIL)
     - 100.82
     - 139.39
     - 88.37
     - 71.79
     - 111 of 111

The grid changes lift clk_dp on ``dc8ddb2`` seed 4 to 105.49 MHz, against
99.78 and 100.82 MHz on the two routed seeds of ``ce4ee18``
(``runs/release-03``), and no scanner or ranker path is among the
failing ones. On both routed seeds the only failing clk_eth endpoints
(``tools/path_survey.py``, margin 0) are in the receive FIFO, where the
commit pointer's Gray decode ran as an eleven-LUT chain in one clock::

  path_survey: worst slack -0.353 ns at receive.fifo.committed_TRELLIS_FF_Q_11.DI (arrival 8.353 ns, setup 0.000 ns, 119.72 MHz)

``9b64118`` decodes it in two registered steps. The clk_dp misses of
``1c5cc23`` seed 3 are placement spread: the snapshot's capture flag
routes 6.7 ns from column 110 to the retune synchronizer in the timebase
region (-0.454 ns), and a ranker of raster 18 and the search timer miss by
0.34 and 0.23 ns. One routed seed of the kept copies shows no gain in
routing convergence or in clk_dp, so the kept copies stay under
observation on the next four seeds.

Files: ``excerpt_dc8ddb2_seed4.txt``, ``excerpt_1c5cc23_seed3.txt`` and
``placement_dc8ddb2_seed4.png`` (``tools/run_record.py``).
