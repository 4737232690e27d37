Fifth release run from a clean checkout
=======================================

``make release`` ran from a fresh clone of ``fdee966`` with an empty
``build/`` and an empty home folder, seeds 2, 5, 6 and 7, committed seed 5.
The RTL is that of ``c1fce06``, whose ten seeds were explored in
``runs/pnr-19-ten-seeds``, and the release was run in the same folder with
the same thread count, so every seed placed and routed exactly as it did
there.

Every check outside hold passed. The committed seed 5 and seed 2 meet every
clock, with every crossing bounded on all four seeds. Seed 6 misses clk_dp
and seed 7 clk_eth, on the two paths that ``e12bd24`` and ``d913a5d``
change. The release fails only on hold, which every seed fails under the
assumed 0.600 ns clock-tree skew and passes without it.

Checks (``checks.txt``, seconds in brackets)
--------------------------------------------

- ``synth`` PASS (223); ``test`` PASS (1240), 32 of 32; ``coverage`` PASS
  (1959), line coverage 91.1%; ``netlist-smoke`` PASS (1782);
  ``tb-icarus-smoke`` PASS (468), 3 of 3 with no unknown output or driven
  bidirectional pin for 200 us; ``tb-full-length`` PASS (282), two
  intervals, worst report latency 289.0 us; ``pins`` PASS (1).
- ``release-pnr`` PASS (6345), judged in the summary. Routing took 3,014 s
  (seed 2), 4,622 s (seed 5), 4,095 s (seed 6) and 2,592 s (seed 7).
- ``release-crossings-2``, ``-5``, ``-6`` and ``-7`` PASS, 111 of 111 each.
- ``release-hold-2``, ``-5``, ``-6`` and ``-7`` FAIL: 12,637 to 13,274 of
  102,268 connections fail with the assumed skew (worst -0.425 ns), none
  without it (worst +0.175 ns).
- ``release-pack`` PASS, from seed 5.

Clocks (``summary.txt``, MHz)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_dp
     - clk_eth
     - rgmii_rxc
     - clk_sram
     - adc_clk
     - clk_ref
   * - 5 (committed)
     - 107.60
     - 128.11
     - 159.44
     - 105.29
     - 113.53
     - 65.20
   * - 2
     - 99.54
     - 130.16
     - 145.35
     - 105.39
     - 122.76
     - 63.72
   * - 6
     - 64.23 (FAIL)
     - 125.20
     - 154.46
     - 91.87
     - 125.96
     - 59.43
   * - 7
     - 106.11
     - 110.18 (FAIL)
     - 165.54
     - 100.20
     - 120.45
     - 62.24

The targets are 96.01, 125, 125, 64, 32 and 25 MHz.

I/O budgets
-----------

``make io-budget`` at ``1576ee5`` read the routed design of seed 5 after
the release and passed 201 of 201. The I/O registers have the figures of
*External interface timing* to the picosecond. The paths through fabric
flip-flops are longer than on ``1198c9b``: ADC SPI 9.347 to 12.433 ns,
tuner SPI 4.374 to 6.596 ns, flash 9.376 to 12.367 ns out and 8.162 to
9.601 ns in, 1PPS 3.352 to 6.953 ns, against SPI periods of 160 ns.

Not met
-------

Hold is the one failing row. The Trellis database has no figures for the
clock tree, and the data sheet's primary clock skew was not available, so
the check takes 0.600 ns for every pair of flops whose clock routes part
(*Release checks*, section Hold). The release passes once that figure is
replaced by a sourced one of 0.175 ns or less, or once the failing
connections gain delay.

Files: ``checks.txt`` and ``summary.txt`` (the release's own output),
``excerpt_seed5.txt`` and ``placement_seed5.png`` (``tools/run_record.py``).
