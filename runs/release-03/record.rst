Third release run from a clean checkout
=======================================

``make release`` ran from a fresh clone of ``ce4ee18`` with an empty
``build/`` and an empty home folder, seeds 1 to 4, committed seed 1. The
commit registers the decoded item flags in front of each scanner's
compare and pops the dwell-status FIFO from a registered last-byte flag,
the two causes that ``runs/release-02`` found on seed 3.

Seeds 2 and 4 meet every clock after routing, the first seeds to do so
since the image became complete. Seeds 1 and 3 did not converge: after
about 70 minutes of routing they still had 108,576 and 169,056 arcs in
the queue, with the router ripping up more arcs than it routed, while
seeds 2 and 4 had finished in about 65 minutes. Their nextpnr processes
were stopped by hand so that the release could reach its crossing, hold
and summary steps, because ``ce4ee18`` had no route time limit
(``e49195a`` adds ``PNR_LIMIT``). The release fails: the committed seed is
unrouted, so ``release-pack`` has no configuration, and hold fails on the
two routed seeds under the assumed clock skew.

Checks (``checks.txt``, seconds in brackets)
--------------------------------------------

- ``synth`` PASS (212); ``test`` PASS (878), 32 of 32; ``coverage`` PASS
  (1450), line coverage 90.9%; ``netlist-smoke`` PASS (1711);
  ``tb-icarus-smoke`` PASS (414); ``tb-full-length`` PASS (262); ``pins``
  PASS (1).
- ``release-crossings-2`` and ``-4`` PASS, 111 of 111 on each;
  ``release-crossings-1`` and ``-3`` FAIL (no routed design).
- ``release-hold-1`` to ``-4`` FAIL: seeds 1 and 3 unrouted; seed 2 fails
  12,561 of 99,104 connections (worst -0.425 ns with the assumed 0.6 ns
  skew, +0.175 ns without); seed 4 fails 12,618 (worst -0.290 ns, +0.310 ns
  without).
- ``release-pack`` FAIL: the committed seed has no routed configuration.

Routes (``summary.txt``)
------------------------

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_dp
     - clk_eth
     - clk_sram
     - rgmii_rxc
     - adc_clk
     - clk_ref
     - Routing
   * - 1 (committed)
     - (78.13)
     - (98.30)
     - (65.19)
     - (155.88)
     - (115.86)
     - (56.36)
     - stopped, 108,576 arcs left
   * - 2
     - 99.78
     - 128.73
     - 96.77
     - 136.56
     - 125.53
     - 76.41
     - done
   * - 3
     - (64.18)
     - (88.50)
     - (63.01)
     - (141.16)
     - (111.72)
     - (53.75)
     - stopped, 169,056 arcs left
   * - 4
     - 100.82
     - 127.99
     - 100.59
     - 146.76
     - 121.11
     - 73.93
     - done

Figures in brackets are the placer's estimates, the last timing report of
an unrouted seed. ``flow/pair_synchronizers.py`` left no synchronizer pair
apart on seeds 2, 3 and 4 and one on seed 1.

Slack of the paths that the requirements call hardest
-----------------------------------------------------

``tools/path_survey.py`` with a 3 ns margin on clk_dp (10.416 ns):

.. list-table::
   :header-rows: 1

   * - Path
     - Seed 2
     - Seed 4
   * - Scanner compare after the grid RAM read (worst of the image)
     - 0.394 ns
     - 0.497 ns
   * - Accumulator add behind the energy broadcast (``s4_sum``)
     - 1.320 ns
     - 1.715 ns
   * - Correlator combiner trees (``best01``, multiplier inputs)
     - 1.859 ns
     - 2.019 ns
   * - Search timer (``end_dwell``, ``interval_cancel``)
     - 1.136 ns
     - 1.253 ns

The accumulator's worst path starts at one ``s3_energy`` register that
synthesis shared between all 20 tiles (``opt_merge``) and crosses 80
columns (6.4 ns of routing on seed 2). On clk_eth (8 ns, 1 ns margin) the
worst endpoints of seed 2 are the echo reader's reset behind the echo
slice's reset (0.232 ns) and the receive FIFO's committed-pointer decode
(0.235 ns), an eleven-LUT Gray decode in one cycle.

Why seeds 1 and 3 did not converge
----------------------------------

The same netlist was placed again with seed 1 and routed with
``--router router2 --router2-heatmap`` outside the release. The
congestion map after five iterations (46,529 overused wires summed over
the tiles) is not spread over the die: the densest eight-by-eight tile
block holds 1,820 of them, and the hot area lies at columns 48 to 95 and
rows 48 to 71, around the north-west corner of the Ethernet rectangle
(columns 76 to 124, rows 56 to 93). The most congested nets are the dwell
control's restart and packet logic, the report builder's read tags, two
search raster buses and the clk_ref and clk_dp resets. Router2 did not
converge on seeds 1 and 2 either: overuse fell to 18,443 and 11,210 wires
and then rose again, and both runs were stopped. The cells that talk to
the Ethernet side from outside its rectangle crowd against its corner.

Next: give the dwell control and the report builder's output side room
next to the Ethernet rectangle, keep per-tile copies of the energy
broadcast, and route the newer image of ``dc8ddb2`` (scanner word
register, ranker compares two clocks ahead) on four seeds.

Files: ``checks.txt`` and ``summary.txt`` (the release's own output),
``excerpt_seed2.txt``, ``excerpt_seed4.txt`` and ``placement_seed2.png``
(``tools/run_record.py``).
