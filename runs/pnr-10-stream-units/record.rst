Route with the stream units in the Ethernet region (unfinished)
===============================================================

This run tests the floorplan of ``e0985b7``, which claims the live and grid
stream units whole for the Ethernet region, against the only missed clock
of ``runs/pnr-09-history-outreg`` (clk_eth at 102.56 MHz on seed 6, from
``live.start`` placed just outside the region). It reuses the synthesized
netlist of ``1198c9b``, whose logic is that of ``e0985b7``, with the
options of ``make pnr``. The fill check passed: the Ethernet region needs
8,622 of 12,712 logic sites (68%) and 992 of 1,589 flip-flop tiles (62%).

.. list-table::
   :header-rows: 1

   * - Seed
     - State when this record was written
   * - 6
     - static placer not converging, block RAM overlap held at 18.8%
   * - 8
     - placed, routing (about 131,000 arcs left)

No timing or crossing figure exists for this floorplan yet. Seed 6, which
placed with the floorplan of ``7b209d4``, did not converge with this one,
so whether the static placer converges with the block RAM groups still
varies from seed to seed.
