Routing stalls and the clk_ref reset
====================================

This run measures where the seeds of ``777feda`` stall in router1 (main at
``4310db3``, whose flow files match ``777feda``). It reuses the synthesized
netlist and the route logs of ``runs/pnr-29-reset-changes``, where seeds 1
and 2 converged in 3,786 and 9,087 s of routing and seeds 3, 4, 5 and 7
were stopped after 1,390 to 1,550 s with 201,916 to 242,033 arcs queued.
A release run shared the machine throughout.

Placements
----------

Seeds 1, 2, 3, 4, 5 and 7 were placed again by hand with the two nextpnr
commands that ``make place`` holds (the pnr recipe's command line with
``--no-route``, then the synchronizer pairing and ``flow/write_sites.py``
on the written design) and the floorplan of ``4310db3``. nextpnr runs no
``--pre-route`` script when it does not route, hence the second command.
Placement took 13.8 to 15.4 minutes per seed and the pairing 10 to 15 s.
The placements of seeds 1 and 2 put every one of the 113,866 cells on the
site it has in the routed design of ``runs/pnr-29-reset-changes``
(``congestion_map.py --same-placement``), and the pairing prints the same
counts as the recorded runs. The check fails as it must on a placement of
another seed (112,796 cells on other sites) and on the synthesized
netlist, which has no placement::

   congestion map: no cell has a placement (NEXTPNR_BEL); write the design after placement

You can repeat a placement with ``make place SEED=n`` and map it with
``make congestion SEED=n``.

Demand estimate
---------------

``tools/congestion_map.py`` spreads each net's half-perimeter wirelength
over its bounding box (RUDY, weighted by the crossing count for its pins),
cuts a net of more than 64 sinks into the edges of a spanning tree over its
tiles, and leaves out the 7 global clocks and the dedicated slice wiring.
On the two routed seeds it compares the estimate with the pips in use per
6 by 6 tile block.

.. list-table::
   :header-rows: 1

   * - Seed
     - Pearson
     - Spearman
     - Hottest 33 blocks in both
   * - 1
     - 0.684
     - 0.771
     - 12
   * - 2
     - 0.712
     - 0.814
     - 14

The estimate follows the routed demand in the large, but its hottest
blocks lie along the multiplier row Y34 (the search lanes' combiners), where
the routed pips are not the highest. The estimate does not separate the
stalled seeds from the converging ones:

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing in pnr-29
     - Block demand max / 90th pct
     - Blocks at 160 or more
     - Blocks with LUTs at 90% or more
     - ``rst_ref`` driver, tiles to median load
     - ``rst_ref`` arc length (tiles)
   * - 1
     - converged, 3,786 s
     - 187.7 / 116.0
     - 5
     - 44
     - X114/Y66, 89
     - 162,884
   * - 2
     - converged, 9,087 s
     - 197.8 / 125.3
     - 10
     - 41
     - X118/Y73, 107
     - 182,116
   * - 3
     - stalled
     - 218.4 / 107.2
     - 8
     - 44
     - X116/Y75, 97
     - 167,611
   * - 4
     - stalled
     - 209.5 / 114.0
     - 13
     - 44
     - X123/Y74, 107
     - 182,936
   * - 5
     - stalled
     - 210.6 / 119.4
     - 8
     - 47
     - X119/Y77, 105
     - 178,096
   * - 7
     - stalled
     - 202.8 / 127.6
     - 12
     - 44
     - X122/Y79, 116
     - 193,815

Every seed has 41 to 47 blocks with LUTs on 90% or more of their sites
and one to five full blocks, converging or not. The west, where the loads
of ``rst_ref`` lie (X0 to X35, Y48 to Y95), is no denser on the stalled
seeds (mean block demand 76 to 86) than on the converging ones (77 and
89). Every seed has
the same high-fanout nets in fabric routing: ``$PACKER_GND_NET`` (3,310
sinks, 230,023 to 285,118 arc tiles), ``rst_ref`` (1,673), ``rst_dp_grid``
(1,446, driver 18 to 44 tiles from its median load) and
``$PACKER_VCC_NET`` (752, driver in the lower left corner).

Router traces
-------------

Seeds 3 and 1 were placed and routed again with the pnr recipe's command
line and ``--debug-router``, and ``tools/router_trace.py`` summed the
nodes that router1 visited per net and per sink block. The queue after
every batch equals that of the recorded run (seed 3: 266,993 arcs after
1,000 iterations and 202,158 after 122,000; seed 1: 25,398 after
444,000). Seed 3 was stopped after 126 batches and seed 1 after 457, of
which 8 and 12 were slow (over 20 s).

.. list-table::
   :header-rows: 1

   * - Seed
     - Batches
     - Arcs routed
     - Nodes visited
     - Share of ``rst_ref``
     - Arcs of ``rst_ref`` routed
   * - 3
     - 8 slow
     - 8,000
     - 93,302,680
     - 99.1%
     - 6,434
   * - 3
     - 118 others
     - 117,999
     - 160,378,612
     - 44.9%
     - 17,648
   * - 1
     - 12 slow
     - 12,000
     - 98,371,775
     - 97.9%
     - 8,175
   * - 1
     - 445 others
     - 444,999
     - 276,425,483
     - 20.9%
     - 17,070

No other net takes more than 0.5%. The ripped wires lie where the loads
of ``rst_ref`` are (on seed 3, 422 in X6 to X11, Y60 to Y65, then the
blocks east and south of it). Three of the slow batches of seed 3::

      122000    479     202158     39.19    565.95  slow
      123000    519     202307     66.07    632.02  slow
      124000    490     202270     89.64    721.66  slow

Cause
-----

``rst_ref`` is the clk_ref reset (``reset_ref``, 1,554 flip-flop ``LSR``
pins and 119 LUT inputs), and nearly all of its loads lie west of X64. Its
synchronizer takes ``power_up``, which sits beside the clk_ref25 input in
the lower right, and the static placer leaves the synchronizer there on
every seed placed here (picture, the loads in black and the driver in blue). Router1
searches each arc from the driver, and ripping one wire of the net's trunk
queues again every arc behind it, so each rip-up sends hundreds of
searches about 100 tiles across the die. On seed 3 this loop holds the
queue near 202,000. Seed 1 goes through the same loop in its slow
batches, but spends a smaller share of its other batches on ``rst_ref``,
and seed 2's log shows slow batches of the same size (5,891 of 9,087 s in
batches over 20 s). Why seed 1 leaves the loop and seed 3 does not was
not found. After about 1,000 s the queues of seeds 1 and 2 held 102,753
and 167,004 arcs.

.. image:: rst_ref_seed3.png

Fix
---

``flow/floorplan.py`` now claims the three flops of ``reset_ref`` (the
last one found as the driver of ``rst_ref``) for the timebase region
(X12 to X27, Y36 to Y51). The placer then put the driver at X27/Y49 on
seed 3 and X27/Y50 on seed 4, 18 and 19 tiles from the median load, and
the arcs of ``rst_ref`` shrank to 58,185 and 59,366 tiles (167,611 and
182,936 before). Seeds 3 and 4 were routed with the full pnr command line
and a limit of 3 hours, without the hold pass. Neither route had a batch
over 20 s apart from three on seed 3 in its last 1,000 arcs.

.. list-table::
   :header-rows: 1

   * - Seed
     - Floorplan
     - Routing (s)
     - Queue after about 1,000 s
     - clk_dp (MHz)
     - clk_eth (MHz)
   * - 3
     - ``4310db3``
     - stopped after 1,400
     - 202,674
     -
     -
   * - 3
     - reset synchronizer held
     - 1,096
     - 242
     - 112.08
     - 128.82
   * - 4
     - ``4310db3``
     - stopped after 1,548
     - 231,367
     -
     -
   * - 4
     - reset synchronizer held
     - 3,281
     - 138,550
     - 111.67
     - 130.40
   * - 1
     - ``4310db3``
     - 3,786
     - 102,753
     - 114.94
     - 133.82
   * - 1
     - reset synchronizer held
     - 1,005
     - 29
     - 113.53
     - 126.21

Seed 1, which converged before, was routed with the held synchronizer as
well, to see that it does not slow a good seed. Every route with the held
synchronizer meets every clock (seed 3: clk_sram 77.98, rgmii_rxc 165.15,
clk_ref 71.33, adc_clk 110.71 MHz; seed 4: clk_sram 111.31, rgmii_rxc
159.80, clk_ref 76.64, adc_clk 97.86 MHz; seed 1: clk_sram 101.70,
rgmii_rxc 156.59, clk_ref 75.76, adc_clk 109.24 MHz), and the crossing
check passes 113 of 113 on each. Note that clk_eth on seed 1 keeps only
0.08 ns of its 8 ns (126.21 MHz). Hold on the first routes of seeds 3 and
4 fails as on every route under the assumed skew: 13,363 and 12,862 of
102,649 connections, worst -0.425 ns, +0.175 ns without the skew.

Seeds 2 and 5 with the held synchronizer
----------------------------------------

Seeds 2 and 5 were then placed and routed with the held synchronizer on
the netlist of ``727e54f`` (RTL equal to ``777feda`` up to comments), by
the pnr recipe's nextpnr command line without the hold pass. Seed 2
routed in 1,852 s (8,041 s on the earlier floorplan) and meets every
clock but clk_eth, 119.99 MHz, at the framer's payload byte select
(``stream_index`` through five LUTs into ``framer.entry``, 8.33 ns);
clk_dp 111.14, clk_sram 84.80, rgmii_rxc 150.69, clk_ref 75.06, adc_clk
110.17 MHz, crossings 113 of 113. Seed 5 was still in the router's tail
with 170 arcs queued after 2,895 s, 368 s per 1,000 router iterations,
when it was stopped, and it was not traced. Of five seeds routed with the
held synchronizer, four finished within 3,300 s and three meet every
clock.

Not checked
-----------

Seed 2 was not traced, and the trace of seed 1 covers its first 1,579 s
of routing only. The new floorplan changes the whole placement,
so part of the gain on seeds 3 and 4 can come from a different placement.
Seeds 6 and 7 were not routed with it. The hold pass and the I/O budgets were not run, and ``make place``
and ``make congestion`` were not run through make, because make would
synthesize the netlist again. The constant nets (``$PACKER_GND_NET`` from
one LUT at X105 to X123, ``$PACKER_VCC_NET`` from the lower left corner)
have the same shape as ``rst_ref``, but neither is among the 25 nets with
the most search in either trace (each under 0.2%), and they were left as
they are.
