Place and route of the complete image after the logic cuts
===========================================================

The complete image of ``5a1210f`` to ``4772846`` did not place
(``runs/pnr-06-complete-image``). These runs placed it after the changes
that removed logic without changing any function. Every run used the
options of ``make pnr`` (``--placer static``, the floorplan of
``flow/floorplan.py``), four at a time on a machine shared with
simulations.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Packed TRELLIS_FF
     - Packed TRELLIS_COMB
     - DP16KD
   * - ``4772846``
     - before
     - 65,235 (78%)
     - 69,280 (83%)
     - 163
   * - ``1cfd060``
     - combiner segments paired before the products, one shift per lane;
       channelizer frame buffer and operation buffer in block RAM
     - 58,350 (70%)
     - 61,960 (74%)
     - 166
   * - ``912a6f3``
     - products in the multipliers' own registers, one shared UDP framer,
       ranker results in block RAM, one address space per grid sequence
     - 48,840 (58%)
     - 56,788 (68%)
     - 186

Placement
---------

``1cfd060`` on seed 1 legalised its 73,412 logic cells in about two
minutes, where ``4772846`` had run past an hour. Its router had not
converged after 55 minutes (19,379 arcs left, about 500 wires overused) and
was stopped, because ``912a6f3`` had replaced it by then.

``912a6f3`` legalised its 62,112 logic cells on all four seeds. Seed 3
stopped making progress in the annealing refinement after iteration 10 and
was stopped after 50 minutes. Seed 2 was still routing when this record
was written.

.. list-table::
   :header-rows: 1

   * - Seed of ``912a6f3``
     - clk_dp (96)
     - clk_eth (125)
     - clk_sram (64)
     - rgmii_rxc (125)
     - adc_clk, clk_ref
   * - 1
     - 85.12 fail
     - 80.68 fail
     - 83.70
     - 144.43
     - 119.27, 62.89
   * - 2
     - routing not finished
     -
     -
     -
     -
   * - 3
     - stopped in placement
     -
     -
     -
     -
   * - 4
     - 98.95
     - 89.17 fail
     - 80.80
     - 139.98
     - 108.31, 64.71

Causes
------

clk_dp failed on seed 1 inside one grid tile. Its worst path runs from a
ranker's carry register through the 31-bit key compare to ``better`` and on
to the clock enable of the ``occupied`` flags, 2.77 ns of logic and 8.98 ns
of routing, because the tile's cells lie between rows 49 and 88. The
placement picture shows why: with 186 of 208 block RAMs in use, the seven
block RAMs of one tile were spread along a whole block RAM row (tile 3 from
X31 to X107 in row Y22), and the tile's logic followed them. On seed 4
clk_dp passed at 98.95 MHz, with the scanner's compare as the worst path.

clk_eth failed on both routed seeds in the stream handshake. The ready of
the live, grid and snapshot streams was formed in ``eth_tx`` from the
pipeline reset and the framer's ready, and it reached the stream readers,
which were placed outside the Ethernet region (X36 to X75), through three
to four more levels of logic. On seed 4 the path ran from
``ethernet.pipeline_reset`` through ``grids.reader`` and ``live.reader``
to a clock enable, 11.21 ns with 9.56 ns of routing.

Fixes for the next run
----------------------

- ``eth_tx`` takes each stream through a two-entry register slice that
  registers valid, data and ready, so the ready that leaves the Ethernet
  side comes from a flip-flop and a single gate.
- The floorplan holds the clk_eth side of the streams (``live.reader``,
  ``live.fifo``, ``grids.reader``, ``grids.fifo``, ``snap.packets``,
  ``snap.readback_fifo``) in the Ethernet region.
- The floorplan gives the seven block RAMs of each grid tile seven
  neighbouring sites of one block RAM row (*Floorplan*, section Block RAM
  groups). With ``912a6f3`` its regions legalised in about two minutes on
  seed 1.
- The ranker marks a slot as occupied from its registered write, one clock
  after the compare, which takes the ``occupied`` clock enables off the
  compare.

Not checked
-----------

The crossing check was not run on these seeds, because no seed met every
clock. ``excerpt_seed1.txt`` and ``placement.png`` are from seed 1,
``excerpt_seed4.txt`` from seed 4.
