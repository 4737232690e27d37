Route at 22 raster points on the merged path fixes
==================================================

The image of ``94ab881`` (the RTL of ``00a282a`` with the Ethernet
rectangle from row Y56) was synthesized with ``NUM_RASTERS=22`` (``make
synth NUM_RASTERS=22``) and placed and routed on seeds 1 to 3 with the
options of ``make pnr``. Seed 1 meets every clock. It is the first route
of the second release's size to do so.

.. list-table::
   :header-rows: 1

   * - Clock
     - Fmax (MHz)
     - Target (MHz)
   * - clk_dp
     - 101.36
     - 96.01
   * - clk_eth
     - 135.91
     - 125.00
   * - clk_sram
     - 105.66
     - 64.00
   * - rgmii_rxc
     - 158.45
     - 125.00
   * - adc_clk
     - 109.72
     - 32.00
   * - clk_ref
     - 68.69
     - 25.00

Routing took 3,419 s. The image holds 202 of 208 block RAMs (97%), 63,035
LUTs (75%) and 52,884 flip-flops (63%) after packing. The floorplan needs
68% of the tiles outside the Ethernet rectangle for its flip-flops, under
the 70% limit of ``flow/floorplan.py``.

``make crossings SEED=1 NUM_RASTERS=22`` passed 111 of 111. ``make hold``
fails 13,273 of 106,223 connections under the assumed 0.600 ns clock-tree
skew (worst -0.425 ns) and passes them all without it (+0.175 ns), as on
every seed at 20 rasters. ``tools/path_survey.py`` finds no clk_dp
endpoint within 0.5 ns of its period::

   path_survey: 76912 endpoints timed, 0 failing, 0 below margin 0.500 ns
   path_survey: worst slack 0.550 ns at search.u_timer.end_sample_TRELLIS_FF_Q_30.CE (arrival 9.866 ns, setup 0.000 ns, 101.36 MHz)

Unchecked: seed 2 was stopped after 1,777 s of routing with 139,675 arcs
queued, and seed 3 after its static placer had run some 50 minutes
without converging. Both had first stalled in strict legalisation with
the Y60 rectangle and were started again with the Y56 one. The 22-raster
build was not put through the release checks, and the top level at 22
rasters was last matched against the model at ``4bc456d``
(``make tb-scenarios-22``).

Files: ``excerpt_seed1.txt`` and ``placement_seed1.png``
(``tools/run_record.py``).
