Broadcast copies and a multiplier region, compared on one netlist
=================================================================

The routes of ``9b64118`` with every grid broadcast register kept did not
converge within an hour (``runs/pnr-16-receive-decode``). The same commit
was therefore placed and routed in three more forms, four seeds each, all
twelve routes on the machine at once:

- **none**: ``flow/broadcast_copies.ys`` not applied, 50,086 flip-flops.
  Synthesis merges the identical tile pipeline of all 20 grid tiles into
  one register set.
- **group**: only the four group registers (``grid.branch``,
  ``grid.branch_word``) kept, 51,382 flip-flops. Each group's five tiles
  share one merged set.
- **none + multipliers**: as none, with ``flow/floorplan.py`` also keeping
  every multiplier out of the Ethernet rectangle.

The multiplier region came from the routed design of ``e49195a`` seed 2.
The multiplier row Y58 runs through the Ethernet rectangle (columns 76 to
124, rows 56 to 93), and the search lanes had 24 of their multipliers on
it, at columns 78 to 119. Their adder trees may not enter the rectangle,
so the tiles just north of it held the lanes' logic at 82 to 99% of their
LUTs, against 40 to 70% elsewhere, and the router2 congestion map of
``runs/release-03`` has its overuse there. The region left 136
multiplier sites for the 119 multipliers.

Seeds that were far behind were stopped to make room for the next
netlist. The arcs are those still queued when the run was stopped.

.. list-table::
   :header-rows: 1

   * - Form, seed
     - Routing (s)
     - clk_dp
     - clk_eth
     - rgmii_rxc
     - clk_sram
     - adc_clk
     - clk_ref
   * - none 1
     - stopped at 6,438, 49,929 arcs
     -
     -
     -
     -
     -
     -
   * - none 2
     - 3,874
     - 100.13
     - 110.39 (FAIL)
     - 147.91
     - 90.38
     - 122.09
     - 59.02
   * - none 3
     - stopped at 2,418, 133,422 arcs
     -
     -
     -
     -
     -
     -
   * - none 4
     - 2,845
     - 98.40
     - 125.75
     - 138.83
     - 87.77
     - 113.86
     - 59.22
   * - group 1
     - 2,097
     - 100.50
     - 128.73
     - 113.21 (FAIL)
     - 95.79
     - 113.15
     - 62.87
   * - group 2
     - stopped at 2,361, 139,988 arcs
     -
     -
     -
     -
     -
     -
   * - group 3
     - 4,955
     - 94.23 (FAIL)
     - 129.02
     - 135.32
     - 100.91
     - 114.60
     - 53.30
   * - group 4
     - stopped at 2,085, 139,266 arcs
     -
     -
     -
     -
     -
     -
   * - none + multipliers 1
     - 6,401
     - 98.46
     - 134.19
     - 145.73
     - 82.01
     - 125.36
     - 59.88
   * - none + multipliers 2
     - stopped at 6,476, 52,992 arcs
     -
     -
     -
     -
     -
     -
   * - none + multipliers 3
     - stopped at 2,373, 165,072 arcs
     -
     -
     -
     -
     -
     -
   * - none + multipliers 4
     - more than 6,960, 1,741 arcs left then
     -
     -
     -
     -
     -
     -

Two seeds of none and two of group finished routing, within 35 to 83
minutes. The group netlist routed fastest (group seed 1 in 35 minutes).
The multiplier region brought no gain: after an hour its seeds held as
many arcs as those of none, and its first seed needed 107 minutes. It is
not kept. With twelve routes on the machine every route ran slower than
in earlier rounds, so the times compare only within this table.

``flow/broadcast_copies.ys`` now keeps the group registers only
(``3312a72``), because that bounds each merged net to one group's tiles
at a fifth of the cost of keeping every copy. On none, the merged
``s3_first`` of raster 0 drove 1,081 pins in all 20 tiles.

Each routed seed that missed a clock missed it on one path, and
``tools/path_survey.py`` names it:

- none 2, clk_eth, -1.059 ns: the dwell-status FIFO's fetch enable,
  reached from the Ethernet reset register through the pop and four LUTs
  (9.06 ns). The pop no longer takes the reset (``a2c4de8``), because the
  FIFO's read-side reset follows rst_eth at once.
- group 1, rgmii_rxc, 113.21 MHz: the receive FIFO's free pointer, decoded
  from Gray in one clock (eleven LUTs, 8.83 ns). It is now decoded in two
  registered steps, as the commit pointer is (``4be49df``).
- group 3, clk_dp, -0.196 ns: the sample stamp, from the corrected 1PPS
  flag through the timebase's second counter and ``known_now`` in the
  timebase region to ``end_held`` in the dwell datapath, with 2.2 and
  2.3 ns routes across the die. The channelizer's tag register behind
  the same stamp had 0.040 ns left. This path is not yet changed.

Not run: crossings, hold and the placement picture of the seeds other
than group seed 1 (``placement_group_seed1.png``, ``excerpt_group_seed1.txt``).
