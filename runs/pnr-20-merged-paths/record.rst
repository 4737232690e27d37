Routes of the merged path fixes
===============================

``00a282a`` adds to the RTL of ``c1fce06`` the fixes of the two paths
that failed seeds 6 and 7 in ``runs/pnr-19-ten-seeds``: the sample stamp
registered at the timebase (``fa77f2d``), the framer started on the select
(``d913a5d``) and the report builder's peak flag compared a clock after
its limit is selected (``e12bd24``). It also started the Ethernet
rectangle at row Y60 instead of Y56 (``76b2b60``). Seeds 1 to 8 were
placed side by side in one folder.

Legalisation stall
------------------

Seeds 2, 3, 4, 5 and 8 printed ``Strict legalising 67077 cells`` and were
still in it 16 minutes later, when they were stopped. Seeds 1, 6 and 7
legalised and routed. With the rectangle from row Y60 the Ethernet side's
flip-flops needed 1,065 of 1,442 tiles, one tile per eight flip-flops of a
control set::

   floorplan: region ethernet      TRELLIS_COMB   8525 of  11536 ( 74%)
   floorplan: region ethernet      FF tiles       1065 of   1442 ( 74%)

The same netlist was placed again on the five stalled seeds with the
rectangle from row Y56, in the same folder and with the same options:

::

   floorplan: region ethernet      TRELLIS_COMB   8525 of  12712 ( 67%)
   floorplan: region ethernet      FF tiles       1065 of   1589 ( 67%)

All five legalised within the usual time. At 22 rasters with the Y60
rectangle, seeds 2 and 3 of three stalled alike. ``94ab881`` returns the
rectangle to row Y56 and makes the floorplan script stop nextpnr when a
region's flip-flops need more than 70% of its tiles. With the Y60
rectangle it now stops in the first minute::

   RuntimeError: floorplan: regions too full: ethernet FF tiles over 70%

Routes with the rectangle from row Y56
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp
     - clk_eth
     - rgmii_rxc
     - clk_sram
     - adc_clk
     - clk_ref
   * - 3
     - 2,452
     - 87.93 (FAIL)
     - 111.22 (FAIL)
     - 138.31
     - 99.58
     - 127.63
     - 63.79
   * - 4
     - 5,158
     - 92.28 (FAIL)
     - 130.48
     - 149.37
     - 88.40
     - 115.83
     - 70.14

Seeds 2 and 5 were stopped after about 2,930 s of routing with 159,243
and 171,986 arcs queued, and seed 8 after 3,800 s with 68,563.

``tools/path_survey.py`` (margin 0) on seed 3 finds two clk_dp endpoints
and three clk_eth endpoints below zero:

- clk_dp, -0.957 ns: the channelizer's bin memory, a LUT RAM of 64 words
  read by ``emit_raster`` straight into the output register. The read
  address ran from (74,75) to the memory at (113,51), and the read mux
  back to (75,75) and on to the output at (106,55)::

    route~    3.920   4.380  channels.emit_raster[3] (74,75) -> (113,51)
    route~    3.817   8.405  channels.bin_mem.0.26_DO_3[1] (113,51) -> (75,75)
    route~    3.375  11.988  channels.bin_mem.0.2_DO_3_LUT4_C_Z[1] (75,75) -> (106,55)

- clk_eth, -0.991 ns: the report reader of ``report_buffer``, from its
  state through the enables and resets of ``payload_length``,
  ``byte_index``, ``final_word`` and ``word_index``, six LUTs in a chain
  that synthesis built from the shared enable terms. The status buffer's
  LUT RAM read missed by 0.103 ns.

On seed 4 all twelve failing clk_dp endpoints lie in the search timer
(``dwell_timer``), worst -0.421 ns: from ``position`` through its
next-position carry and the ``start`` decode (seven LUTs) into the
interval flags, with routes from row 92 to row 50 and back to row 74::

    route~    2.859   9.125  search.u_timer.interval_last_LUT4_B_Z[2] (52,86) -> (56,50)
    route~    2.203  11.536  search.u_timer.timing_TRELLIS_FF_Q_CE_LUT4_C_Z (56,50) -> (56,74)
    setup     0.356  12.540  search.u_timer.interval_cancel_TRELLIS_FF_Q.LSR

This path has no fix yet.

``ca127d0`` registers the bin memory's word (and its raster, last flag and
tag) beside the memory, so the channelizer's output leaves one clk_dp
clock later, and takes the clk_eth reset out of the report reader's
counters, which now use a registered last-byte flag. The 29 top-level
scenarios, the unit tests and the Ethernet and stream tests pass on it.

Unchecked
---------

Seed 1 with the Y60 rectangle was stopped after 4,549 s of routing with
387 arcs queued (placer estimate clk_dp 72.44, clk_eth 102.70 MHz), seeds
6 and 7 after about 30 minutes of routing. Crossings and hold were not
checked on seed 3, which misses two clocks.
