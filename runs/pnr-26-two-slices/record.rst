Two slices on every stream to eth_tx
====================================

The netlist of ``b3f4265`` (two register slices on every stream from a
source to ``eth_tx``, the status output's outer slice on a reset copy of
its own, the correction switch on flags registered a clock ahead, kept
copies of the channelizer's and the capture's strobes for the dwell timer
and datapath, the payload reader's fetch on a registered flag) was placed
and routed on seeds 1 to 7 side by side with ``make pnr SEED=n``,
``PNR_LIMIT`` at 9,000 s, with the open floorplan of
``runs/pnr-25-open-floorplan``. The CI checks ran on the same machine
during the first 20 minutes.

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Result
   * - 7
     - 2,830
     - 105.15
     - 127.05
     - every clock met: clk_sram 106.48, rgmii_rxc 146.48, clk_ref 79.09,
       adc_clk 123.32 MHz; crossings 111 of 111
   * - 3
     - 4,868
     - 107.09
     - 122.46
     - clk_eth misses on 10 endpoints of the readback packets' send side
       (-0.166 ns); every other clock met; crossings 111 of 111
   * - 4
     - stopped after 6,473
     - 
     - 
     - 372 arcs still queued, in the router's tail since 4,900 s; stopped
       to give the release run's identical route of seed 4 the core
   * - 1, 6
     - stopped after 2,518 and 2,374
     - 
     - 
     - 70,650 and 72,361 arcs queued, stopped when the release run of
       ``c8fc1c1`` began with seed 1 among its seeds
   * - 2, 5
     - stopped after 1,622 and 1,691
     - 
     - 
     - 231,668 and 198,626 arcs queued and barely shrinking

After about 40 minutes of routing seeds 7, 4, 3 and 1 had the fewest arcs
queued, and those four became the release's seeds, seed 7 committed,
before any had finished (``doc/release.rst``).

Seed 7 (``placement_seed7.png``, ``excerpt_seed7.txt``) has its least
clk_eth slack, 0.129 ns, on the echo reply's outer slice, whose reset gate
the placer left beside the receive side at X119/Y68 while its flop sits
beside ``eth_tx`` at X83/Y86 (``survey_seed7_clk_eth.txt``, every endpoint
within 0.3 ns). clk_dp has 0.906 ns, at a combiner multiplier of search
lane 0. Of the blocks of 6 by 6 tiles, 44 are at 90% or more of their logic
sites, all but a few along the die's west, south and east edges.

Seed 3 (``survey_seed3_clk_eth.txt``): the snapshot's clk_eth reset copy
at X116/Y62 reaches the readback packets' send side at X121/Y37, and the
packet start (``!sending && send_full``) and the chunk step pass five LUT
levels, spread from Y17 to Y37 beside the slot RAM, into the synchronous
reset that yosys made of ``fetch_index <= '0``.

Next
----

The readback packets' send side should decide a packet's start and each
chunk step a clock ahead, in registers of its own, as the dwell datapath
now decides its frame edge, so that no reset or ready passes more than
two LUT levels to the fetch index and the shift register.
