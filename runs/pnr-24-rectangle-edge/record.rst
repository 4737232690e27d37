Routing convergence and the Ethernet rectangle's edge
=====================================================

The netlist of ``31c6291`` (RTL of ``e88c065``) was placed and routed on
seeds 1 to 10 side by side with ``make pnr-seed-n`` and ``PNR_LIMIT`` at
9,000 s, in the folder that the release of ``3a5c5e3`` later used. Seeds 1
and 7 converged and meet every clock. The other seeds were far behind
after 75 minutes of routing and were stopped to make room, except seed 2,
which ran on until the release of ``3a5c5e3`` took its place in the same
folder.

.. list-table::
   :header-rows: 1

   * - Seed
     - HPWL after legalisation
     - Routing (s)
     - Arcs queued at the end
     - Result
   * - 1
     - 746,905
     - 5,774
     - 0
     - clk_dp 112.89, clk_eth 128.40 MHz, every clock met
   * - 7
     - 798,984
     - 7,435
     - 0
     - clk_dp 105.14, clk_eth 134.64 MHz, every clock met
   * - 2
     - 780,714
     - 8,173
     - 20,297
     - stopped
   * - 3, 4, 5, 6, 8, 9, 10
     - 725,476 to 825,974
     - 4,514 to 4,765
     - 59,552 to 122,260
     - stopped

Cause
-----

``tools/run_record.py`` now prints the share of logic sites used in each
block of 6 by 6 tiles. On every routed seed a band of blocks just outside
the Ethernet rectangle is full, while the rectangle's own blocks next to
that edge are nearly empty. Seed 1 of ``31c6291`` has ten blocks at 90% or
more, all along the rectangle's north edge (row Y48, 92 to 100%) and its
west edge (rows Y60 and Y84). Seed 4 of ``ca127d0`` shows the same band
along the west edge (X60 to X71, rows Y60 to Y89, 86 to 100%), beside
3 to 9% in the rectangle's first column of blocks, and the routed wires of
that seed are densest in the same blocks. (These figures divide by eight
logic sites for every tile of a block. A block that spans a block RAM row
or the I/O ring has fewer, so it read low here, by up to a sixth; the tool
now counts the logic tiles of each block from the device's tile grid.)

The static placer spreads every cell without regard to regions, and
applies the regions only in strict legalisation (see the floorplan
document). The cells of the other units that the spreading put inside the
rectangle are then moved to the nearest free site outside it, which is the
band along its edge. The router spends most of its time in that band.

Two placements without the band
-------------------------------

Both ran on the same netlist and seeds, with ``flow/floorplan.py``
changed by hand and not committed.

- Heap placer (``--placer heap``), which spreads each cell inside its
  region. With the default legalisation limit it stopped on the clk_ref
  reset synchronizer's last flop, whose control set needs a tile of its
  own; nextpnr 0.11.1 computes that limit as the square of the cell count
  in a 32-bit integer, so it stays at 10,000 tries for this image. With the
  limit off (``--placer-heap-cell-placement-timeout 0``) both seeds placed,
  but with 25 blocks at 90% or more, placer estimates of 65 and 74 MHz for
  clk_dp, and 174,328 and 100,060 arcs still queued after 1,600 to 1,800 s
  of routing, when they were stopped.
- Static placer without the Ethernet rectangle, keeping the timebase and
  synchronizer rectangles and the block RAM groups. Seed 1 placed with two
  blocks at 90% or more and routed in 1,212 s, five times faster than any
  seed with the rectangle. Seed 2 queued 218 arcs after 2,809 s when it was
  stopped by mistake together with the exploration's seed 2.

Seed 1 without the rectangle meets clk_dp (107.20 MHz) and every other
clock except clk_eth (103.68 MHz). ``tools/path_survey.py`` finds 45
failing clk_eth endpoints in three groups, each a path between Ethernet
units that the rectangle had kept together (``survey_open_seed1_clk_eth.txt``):

=====================================  =========  ==============
Path                                   Endpoints  Worst slack
=====================================  =========  ==============
echo slice ready to the echo reader    25         -1.645 ns
command engine address to op_on_bus    1          -1.144 ns
pipeline reset to the readback packets 18         -0.861 ns
echo slice to itself                   1          -0.058 ns
=====================================  =========  ==============

The command engine's path passes ten LUT levels within eight tiles, so it
is short of margin wherever it is placed. The other two cross 40 tiles
between eth_tx and eth_rx or the snapshot's packet source.

The newer RTL without the rectangle
-----------------------------------

The netlist of ``f746140`` (with the shared Gray
functions and the report event kept out of the datapath reset) was routed
the same way on seeds 1 and 2, with the floorplan change of ``91e4659`` (branch
``open-floorplan``) (``flow/floorplan.py`` without the Ethernet
rectangle, its synchronizer rectangle kept). Both converged. Crossings are
111 of 111 on both (``tools/check_crossings.py`` on the routed designs).

.. list-table::
   :header-rows: 1

   * - Seed
     - Blocks at 90% or more
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Failing clk_eth endpoints
   * - 1
     - 1
     - 1,712
     - 111.01
     - 124.15
     - 2, worst -0.055 ns (readback FIFO fetch)
   * - 2
     - 3
     - 3,017
     - 104.54
     - 112.40
     - 60, worst -0.897 ns

Every other clock is met on both. On seed 2 the clk_eth misses are the
readback packets' pipeline reset (42 endpoints, -0.501 ns), the answer
register's handshake into the command engine's fetch (15, -0.406 ns),
the transmit reset into the report stream's slice, which the placer put
at X42 beside the report buffer's source (-0.897 ns), and the readback
FIFO's fetch (-0.020 ns) (``survey_open_f746140_seed2_clk_eth.txt``).
These are of the same kind as those of ``31c6291`` seed 1: a reset or a
handshake between Ethernet units that now sit apart.

Next
----

Register the three paths, then route the image without the Ethernet
rectangle on several seeds. If clk_eth is met there, the rectangle goes
from the floorplan, and a release no longer waits two hours on each seed.
