Sixth release run from a clean checkout
=======================================

``make release`` ran from a fresh clone of ``220c587`` with an empty
``build/`` and an empty home folder, seeds 4, 2, 3 and 7, committed seed
4, with ``PNR_LIMIT`` at 6,000 s. The RTL is that of ``ca127d0``, whose
eight seeds were explored in the same folder (``runs/pnr-22-read-stages``);
the synthesized netlist was byte for byte that of the exploration, and
seed 4 routed exactly as there.

Every check outside the routes passed, and the committed seed 4 meets
every clock with its crossings bounded. The release fails the seed rule:
seeds 2, 3 and 7 were stopped by ``PNR_LIMIT`` with their routing
unfinished, so no second seed meets every clock, and their crossing and
hold checks have no routed design. Hold fails on seed 4 under the assumed
clock-tree skew.

Checks (``checks.txt``, seconds in brackets)
--------------------------------------------

- ``synth`` PASS (194); ``test`` PASS (911), 32 of 32; ``coverage`` PASS
  (1513), line coverage 91.2%; ``netlist-smoke`` PASS (1643);
  ``tb-icarus-smoke`` PASS (492); ``tb-full-length`` PASS (248), worst
  report latency 289.0 us; ``pins`` PASS (1).
- ``release-pnr`` PASS (6001), judged in the summary. Seed 4 routed in
  2,798 s. Seeds 2, 3 and 7 still queued some 105,000, 107,000 and 71,000
  arcs about 1,000 s before the limit.
- ``release-crossings-4`` PASS, 111 of 111; seeds 2, 3 and 7 FAIL (no
  routed design).
- ``release-hold-4`` FAIL: 12,835 of 102,527 connections fail with the
  assumed skew (worst -0.425 ns), none without it (+0.175 ns). Seeds 2, 3
  and 7 FAIL (no routed design).
- ``release-io-budget`` PASS, 201 of 201 on seed 4.
- ``release-pack`` PASS, from seed 4.

Seed 4 (MHz): clk_dp 106.89, clk_eth 127.81, rgmii_rxc 163.19, clk_sram
87.00, adc_clk 117.91, clk_ref 66.79, against 96.01, 125, 125, 64, 32 and
25.

Routing convergence is again the limit: one seed of eight of this netlist
converged, against four of ten for ``c1fce06`` (``runs/release-05``).

Files: ``checks.txt`` and ``summary.txt`` (the release's own output),
``excerpt_seed4.txt`` and ``placement_seed4.png`` (``tools/run_record.py``).
