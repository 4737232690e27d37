Hold check with the common clock path removed
=============================================

The hold check of ``runs/hold-01`` applied the assumed 0.600 ns clock skew
to every pair of flops on one clock, and 13,969 of the 97,930 same-clock
connections of ``1198c9b`` seed 6 failed. The figure stands for the skew
across the whole primary clock tree, which is too pessimistic for two pins
whose clock routes share most of their length, because the shared part
reaches both pins at the same instant.

``tools/check_hold.py`` now follows the clock route of the launch and the
capture pin back to the ``DCC`` buffer, finds the last wire they share and
looks only at the parted pips. Where every parted pip has a figure, the
skew is the capture side at its largest figures less the launch side at
its least. Where any parted pip has none, the assumed 0.600 ns still
applies. The figure itself was not changed. The rule is given in
*Release checks*, section Hold.

The check was run on the same routed design as before::

   python3 tools/check_hold.py --routed <pnr>/seed6/routed.json
   python3 tools/check_hold.py --routed <pnr>/seed6/routed.json --clock-skew 0

It took 29 s on one core. The image still fails:

::

   hold: clock        connections  worst ns   no skew  routed  assumed   bound
   hold: clk_dp             71249    -0.425     0.175    1336    34790   35123
   FAIL hold  -0.425 ns  channels.bank.lane[9].lane_data_TRELLIS_FF_Q_18.Q -> channels.bank.lane[9].history.g_wide.ram.DIB0  clk_dp posedge (data 0.403, hold 0.228, skew 0.600 assumed, routes part at X57/Y70/G_VPTX0600, 1 pips at zero)  [hold]
   FAIL hold  -0.336 ns  grid.g_raster[12].u_raster.u_ranker.fifo_write_TRELLIS_FF_Q.Q -> grid.g_raster[12].u_raster.u_ranker.fifo.0.0$DPRAM_COMB1.WAD1  clk_dp posedge (data 0.584, hold 0.320, skew 0.600 assumed, routes part at X51/Y28/CLK1, 0 pips at zero)  [hold]
   hold: failing, routes part          assumed  routed
   hold: same tile                        6134       0
   hold: same branch                      2500       0
   hold: same spine                       3555       0
   hold: same quadrant                     187       0
   hold: across quadrants                   35       0
   hold: FAIL, 97930 connections, 12411 failing, worst slack -0.425 ns with clock skew, 0.175 ns without

With ``--clock-skew 0`` every connection passes, worst 0.175 ns, as before.

===========================  ============  ===============
Seed 6 of ``1198c9b``        Before        After
===========================  ============  ===============
Connections checked          97,930        97,930
Failing                      13,969        12,411
Worst slack                  -0.425 ns     -0.425 ns
Pairs with a routed skew     none          1,901, all zero
===========================  ============  ===============

=======================  ===========  ================  ===============
Launch to capture        Connections  Failing, before   Failing, after
=======================  ===========  ================  ===============
flop to flop                  69,011            10,202            8,644
flop to LUT RAM write         13,896             3,016            3,016
LUT RAM read to flop             822               728              728
flop to block RAM              6,662                23               23
=======================  ===========  ================  ===============

No other kind of connection fails. Two connections behind logic moved out
of flop to flop, one to block RAM to flop and one to LUT RAM read to flop,
because a connection is now named after its worst launch rather than its
earliest one.

Only 1,558 flop to flop connections were cleared, all between flops on
the clock wire of one slice. Their clock routes are the same up to the
clock pin, so their skew is zero. Every one of the 12,411 failing connections still has
a parted pip without a figure, so it fails under the assumed 0.600 ns skew:

- 6,134 part at a tile clock wire (``CLK0``, ``CLK1``). Their only parted
  pips without a figure are the slice clock muxes (``CLK1`` to
  ``MUXCLK2``), for which the Trellis database has no pip class. They are
  5,346 flop to flop connections between slices of one tile, 728 LUT RAM
  reads into a flop of the same tile and 60 flop to LUT RAM writes.
- 6,277 part at a branch, a spine, a quadrant clock or the centre feed,
  where the parted routes hold the tree pips themselves.

These failures are real under the stated assumption. Each of them has
less than 0.600 ns of slack without the skew (0.175 ns at worst), so it
passes only if the skew of its pair is known to be smaller than that
slack. The worst one (-0.425 ns) parts at a spine. The worst that parts
only at a tile clock wire is -0.336 ns.

The routed images of commit ``b5139e8`` were checked in the same way as
each seed finished. Seeds 1, 2 and 8 finished. The routes of seeds 3, 4
and 6 stopped during routing without an exit status, so they were not
checked. The hold check took 30 to 34 s and 1.6 GB per seed. nextpnr
reported no hold violation on any finished seed, but it exited with an
error on every one because ``clk_dp`` and ``clk_eth`` miss their targets.

======  ===============  ===========  =======  =========  ========  ==========
Seed    nextpnr          Connections  Failing  Worst ns   No skew   Same tile
======  ===============  ===========  =======  =========  ========  ==========
1       95.28 / 106.97        97,930   12,402     -0.290     0.310       5,839
2       92.64 / 100.63        97,930   12,702     -0.425     0.175       6,065
8       81.26 / 98.16         97,930   12,719     -0.290     0.310       5,886
======  ===============  ===========  =======  =========  ========  ==========

The nextpnr column gives the reached ``clk_dp`` and ``clk_eth`` frequency
in MHz after routing. Same tile counts the failing connections whose clock
routes part at a tile clock wire. Every failing connection of these seeds
also has the assumed skew, and each seed passes with ``--clock-skew 0``.
On seeds 1 and 8 the worst connection is a ``clk_eth`` flop feeding a
block RAM address (hold 0.093 ns), and on seed 2 it is an input of the
same history RAM as on ``1198c9b``. All three part at a spine.

Weaknesses and open items:

- The same-tile pairs differ only by two slice clock muxes of the same
  kind in one tile. Their skew is expected to be far below 0.600 ns, but
  the database gives no figure, so the check cannot bound it.
  They pass only with a figure for that pip or a data-sheet skew that
  covers it.
- A pin whose least arrival leaves 0.600 ns of slack or more against the
  skew bound is reported at the bound and its launches are not traced
  (column ``bound``). Its reported slack is a lower bound.
- The clock pin of a multiplier is taken as the wire ``JCLK<n>_MULT18`` of
  its tile. That wire is found on every multiplier of the image, but no
  multiplier connection fails, so the mapping was not checked against a
  failing case.
