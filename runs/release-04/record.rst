Fourth release run from a clean checkout
========================================

``make release`` ran from a fresh clone of ``e49195a`` with an empty
``build/`` and an empty home folder, seeds 1 to 4, committed seed 1. The
commit adds the snapshot and command engine changes of ``473209b`` and
``a500544`` to ``ce4ee18`` and the route time limit ``PNR_LIMIT`` (2.5 h).
Twelve place-and-route runs shared the machine for most of the release.

Every check outside the routes passed. Seed 2 meets every clock. Seed 4
was stopped by ``PNR_LIMIT`` with 23,726 arcs queued. Seeds 1 and 3 were
stopped by hand ten minutes before the limit, by a process match meant for
two other routes that also caught them, with 44,887 and 391 arcs queued,
so seed 3 was close to finishing. The release fails: the committed seed is
unrouted, so ``release-pack`` has no configuration, and hold fails on seed
2 under the assumed clock skew.

Checks (``checks.txt``, seconds in brackets)
--------------------------------------------

- ``synth`` PASS (231); ``test`` PASS (888), 32 of 32; ``coverage`` PASS
  (1337), line coverage 91.0%; ``netlist-smoke`` PASS (1647); ``tb-icarus-smoke`` PASS (390);
  ``tb-full-length`` PASS (271); ``pins`` PASS (2).
- ``release-pnr`` PASS (9001), judged in the summary.
- ``release-crossings-2`` PASS, 111 of 111; seeds 1, 3 and 4 FAIL (no
  routed design).
- ``release-hold-2`` FAIL: 12,289 of 99,275 connections fail with the
  assumed 0.6 ns skew (worst -0.425 ns), none without it (+0.175 ns).
  Seeds 1, 3 and 4 FAIL (no routed design).
- ``release-pack`` FAIL: the committed seed has no routed configuration.

Seed 2 (``summary.txt``)
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Fmax (MHz)
     - Target (MHz)
   * - clk_dp
     - 96.53
     - 96.01
   * - clk_eth
     - 129.62
     - 125.00
   * - clk_sram
     - 82.18
     - 64.00
   * - rgmii_rxc
     - 150.92
     - 125.00
   * - adc_clk
     - 137.34
     - 32.00
   * - clk_ref
     - 74.76
     - 25.00

``tools/path_survey.py`` with a 0.5 ns margin finds one clk_dp endpoint
below it, a scanner of raster 12 (0.057 ns), the path that ``f60e292``
registers. ``flow/pair_synchronizers.py`` left no synchronizer pair apart
on any seed.

Routing convergence remains the limit of a release. Of the twelve routes
on the machine (this release, ``runs/pnr-15-grid-and-copies``), three
finished within the limit or before they were stopped, and the others
queued tens of thousands of arcs after more than an hour.

Files: ``checks.txt`` and ``summary.txt`` (the release's own output),
``excerpt_seed2.txt`` and ``placement_seed2.png`` (``tools/run_record.py``).
