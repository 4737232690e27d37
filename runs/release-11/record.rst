Eleventh release run from a clean checkout
==========================================

``make release`` ran from a fresh clone of ``2d40afc`` (the RTL of
``777feda`` up to one comment) with an empty ``build/`` and an empty home
folder, seeds 1, 2, 6 and 3, committed seed 1 and ``PNR_LIMIT`` 12,600 s.
Seeds 1 and 2 were the two seeds of the exploration of the same netlist
that finished routing (``runs/pnr-29-reset-changes``); seeds 6 and 3 had
been stopped early there. The four routes ran side by side, two threads
each, while the CI checks, coverage and the simulations of the release ran
on the same machine. Summary in ``summary.txt``, step verdicts in
``checks.txt``.

The release fails on hold, on the netlist smoke test and on the seed rule.

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Hold failing
     - Result
   * - 1 (committed)
     - 3,116
     - 103.77
     - 133.82
     - 2,288, worst -0.425 ns
     - every clock met (clk_sram 98.83, rgmii_rxc 156.08, clk_ref 77.85,
       adc_clk 91.31 MHz); crossings 113 of 113; I/O budgets 201 of 201;
       bitstream packed (1,780,185 bytes)
   * - 2
     - 8,041
     - 110.40
     - 134.30
     - 2,641, worst -0.236 ns
     - every clock met (clk_sram 89.35, rgmii_rxc 147.54, clk_ref 76.55,
       adc_clk 98.35 MHz); crossings 113 of 113
   * - 6
     - 6,750
     - 104.81
     - 115.25
     - 2,242, worst -0.425 ns
     - misses clk_eth; crossings 113 of 113
   * - 3
     - stopped by the limit
     -
     -
     -
     - 57 arcs queued after 10,579 s of routing, the last 1,000 router
       iterations taking 774 s

The clock figures are those after the hold pass. Before it, seeds 1 and 2
reached every clock with the same figures as the exploration (seed 1
clk_dp 114.94, seed 2 clk_dp 110.40 MHz), and seed 6 reached clk_dp
110.66 and clk_eth 115.25 MHz. The hold pass rerouted 8,735, 8,554 and
8,952 of 9,319, 9,360 and 9,503 targets in 5,727, 5,256 and 5,599 s and
found no free path for 674, 896 and 645. Every connection that fails hold
passes without the assumed 0.6 ns clock-tree skew (worst +0.175 ns on
seeds 1 and 6, +0.364 ns on seed 2). Seed 6 misses clk_eth at the framer
slice's ``spare_valid`` reset (8.68 ns against 8.00 ns), the path that
seeds 3 and 6 of ``df7339e`` missed (``runs/release-10``).

Checks outside the routes (seconds): ``synth`` PASS (246); ``test`` PASS
(1,128), 35 of 35; ``coverage`` PASS (1,891), line coverage 91.4%;
``tb-icarus-smoke`` PASS (561), 3 passed, no unknown output for 200 us
after reset; ``tb-full-length`` PASS (306), 32.0000 Msps with none
dropped, 32.0000 Mwords/s into the SRAM, live stream 2.0000 Msps, worst
report latency 289.0 us; ``pins`` PASS (2); ``netlist-smoke`` FAIL
(1,253).

The netlist smoke test failed in its testbench, not in the netlist. The
harness checks, in every scenario, that the command engine leaves reset
50 us after PLL B's first lock and that every status packet received was
written, and the netlist testbench reported neither event, so the run
ended with "PLL B never locked". The netlist testbench now watches
``rst_engine``, ``pll_b_locked`` and the status buffer's write strobe,
which the smoke netlist keeps (``8b8543c``). On the same RTL
``make netlist-smoke`` then passed (643 s), and with ``+plant=engine_early``
its engine check fails, as it must.

The crossing check of the release took one clk_dp cycle of lead for the
report buffer's block RAM, which writes the length word on the edge that
moves its pointer. With the lead removed (``e44cedd``) the check still
passes 113 of 113 on seeds 1, 2 and 6 (6.243 ns against 33.218 to
33.457 ns).

``placement_seed2.png`` shows seed 2; the placement of seed 1 is in
``runs/pnr-29-reset-changes``.

Next
----

Hold stays open until the data sheet's clock skew replaces the assumed
figure or the short connections gain delay. The stalls of seeds 3 and 6
come from the arcs of ``rst_ref`` (``runs/pnr-30-congestion``), which the
floorplan now addresses, and the clk_eth miss of seed 6 is the stream
slices' ``spare_valid`` reset.
