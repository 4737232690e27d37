Ten seeds of the retune-flag floorplan
======================================

``c1fce06`` (the floorplan no longer holds the snapshot's retune flag in
the timebase region, and the receive FIFO's room compare is registered)
was placed and routed on seeds 1 to 10 side by side, to find a committed
seed for the release. Seeds 2 and 5 meet every clock. Seeds 6 and 7
routed and each misses one clock. Seeds 1, 3, 4, 8 and 10 were stopped
while they still queued many arcs, to free the machine.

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
   * - 2
     - 2,566
     - 99.54
     - 130.16
     - 145.35
     - 105.39
     - 122.76
     - 63.72
   * - 5
     - 3,960
     - 107.60
     - 128.11
     - 159.44
     - 105.29
     - 113.53
     - 65.20
   * - 6
     - 3,265
     - 64.23 (FAIL)
     - 125.20
     - 154.46
     - 91.87
     - 125.96
     - 59.43
   * - 7
     - 2,209
     - 106.11
     - 110.18 (FAIL)
     - 165.54
     - 100.20
     - 120.45
     - 62.24

Stopped, with the arcs still queued: seed 1 at 2,054 s (162,396), seed 3
at 1,933 s (153,714), seed 8 at 1,979 s (171,629), seeds 4 and 10 at
4,291 s (74,831 and 59,782). Seed 9 still queued 36,758 arcs after
4,335 s when this was written.

``tools/path_survey.py`` (margin 0) on the routed seeds:

- Seed 5: worst clk_dp slack 1.122 ns, at the requantizer's output word
  reset. Seed 2: 0.370 ns, at a scanner compare of grid tile 14.
- Seed 7, clk_eth, -1.076 ns: the transmit arbiter's ARP flag through
  six LUTs into the framer's state enable, with a 3.1 ns route from
  (85,61) to (113,80), and the echo reader behind the echo slice
  (-0.523 ns).
- Seed 6, clk_dp, -5.153 ns: the report builder's peak flag, a 4:1 mux
  of the wide ``limit`` registers and a carry-chain compare into
  ``push_data`` in one clock, spread over rows 54 to 88. Also the sample
  stamp from the timebase's second counter into the channelizer's tag
  and the dwell datapath (-0.815 and -0.806 ns).

::

  path_survey: worst slack 1.122 ns at search.u_requantizer.out_word_TRELLIS_FF_Q.LSR (arrival 8.938 ns, setup 0.356 ns, 107.60 MHz)
  path_survey: worst slack 0.370 ns at grid.g_raster[14].u_raster.u_scanner.greater_TRELLIS_FF_Q.DI (arrival 10.046 ns, setup 0.000 ns, 99.54 MHz)
  path_survey: worst slack -1.076 ns at ethernet.framer.state_TRELLIS_FF_Q_1.CE (arrival 9.076 ns, setup 0.000 ns, 110.18 MHz)
  path_survey: worst slack -5.153 ns at grid.u_report_builder.push_data_TRELLIS_FF_Q_30.DI (arrival 15.569 ns, setup 0.000 ns, 64.23 MHz)

``make crossings`` passes 111 of 111 on seeds 2 and 5 with the assumed
0.600 ns clock-tree skew. ``make hold`` on seed 2 fails 12,641 of
102,268 connections under the assumed skew (worst -0.425 ns, 0.175 ns
without it), as on every earlier seed.

Router2 on the same placements
------------------------------

Seeds 2 and 3 were placed again alone (``--no-route``, the same
end-of-placement wirelength as in the table's runs) and routed with
router2 from the placed design. Neither converged: on seed 2 the
overused wires fell from 89,984 to 10,519 by iteration 11 and rose to
12,160 by iteration 14, when both runs were stopped. Router1 routed seed
2 in 2,566 s. The router2 congestion map of seed 3 after four iterations
(59,131 overused wires) puts the densest six-by-six tile blocks at
columns 60 to 75 and rows 54 to 71, just west of the Ethernet
rectangle's north-west corner, and at columns 84 to 101 and rows 48 to
65, along its north edge. In columns 58 to 76 and rows 50 to 68, 2,245 of
2,888 logic sites are used, by the search lanes (665), the report
builder (350), the search timer (178), the requantizer, the dwell
datapath and the channelizer's tag and bin memories. The most congested
nets are the clk_ref reset, the dwell control's event strobes and the
report builder's queue and group select.

Next: route the next netlist, with the sample stamp registered at the
timebase, the ARP flag cut from the framer's enable, the report
builder's compare in two clocks and the Ethernet rectangle starting
below the multiplier row Y58, so that its four top rows go to the
units that meet there.

Files: ``placement_seed2.png`` and ``excerpt_seed2.txt``
(``tools/run_record.py``).
