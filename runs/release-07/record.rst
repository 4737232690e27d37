Seventh release run from a clean checkout
=========================================

``make release`` ran from a fresh clone of ``3a5c5e3`` with an empty
``build/`` and an empty home folder, seeds 1, 7, 2 and 10, committed seed
1, with ``PNR_LIMIT`` at 9,000 s. The RTL is that of ``31c6291``, whose ten
seeds were explored in the same folder (``runs/pnr-24-rectangle-edge``).
The synthesized netlist was byte for byte that of the exploration, and
seed 1 placed and routed exactly as there, to the same clock figures.

Every check outside the routes passed, and the committed seed 1 meets
every clock. The release fails on three counts:

- Seed 7, which converged in the exploration after 7,435 s of routing and
  met every clock there (clk_dp 105.14, clk_eth 134.64 MHz), was stopped
  by ``PNR_LIMIT`` with 81 arcs still queued after 7,853 s of routing. The
  limit counts placement as well, and this run shared the machine with a
  CI run and two other routes, so its tail was slower. No second seed
  therefore meets, and the seed rule fails. Seeds 2 and 10 were stopped
  with 25,736 and 60,187 arcs queued.
- The crossing check of seed 1 finds 110 of 111 crossings bounded. The
  first and second flops of bit 8 of the stream settings synchronizer
  (clk_ref to clk_dp) are 3.481 ns apart with the assumed 0.6 ns clock
  skew, against the settling bound of 3.472 ns (a third of the clk_dp
  period). ``flow/pair_synchronizers.py`` left no pair more than one tile
  apart, so the route between neighbouring tiles made up the delay.
- Hold fails on seed 1 under the assumed clock-tree skew, as on every
  seed so far: 13,278 of 102,578 connections, worst -0.425 ns, and
  +0.175 ns without the skew.

Checks (``checks.txt``, seconds in brackets)
--------------------------------------------

- ``synth`` PASS (234); ``test`` PASS (953), 32 of 32; ``coverage`` PASS
  (1602), line coverage 91.2%; ``netlist-smoke`` PASS (1778);
  ``tb-icarus-smoke`` PASS (371), no unknown output for 200 us after
  reset; ``tb-full-length`` PASS (268), 32.0000 Msps with none dropped,
  32.0000 Mwords/s into the SRAM, live stream 2.0000 Msps, worst report
  latency 289.0 us; ``pins`` PASS (2).
- ``release-pnr`` PASS (9002), judged in the summary.
- ``release-crossings-1`` FAIL, 110 of 111; seeds 7, 2 and 10 FAIL (no
  routed design).
- ``release-hold-1`` FAIL as above; seeds 7, 2 and 10 FAIL (no routed
  design).
- ``release-io-budget`` PASS, 201 of 201 on seed 1.
- ``release-pack`` PASS, from seed 1.

Seed 1 (MHz): clk_dp 112.89, clk_eth 128.40, rgmii_rxc 157.04, clk_sram
97.03, adc_clk 109.22, clk_ref 66.42, against 96.01, 125, 125, 64, 32 and
25. Ten blocks of 6 by 6 tiles are at 90% or more of their logic sites,
along the Ethernet rectangle's north and west edges (``excerpt_seed1.txt``).

Next
----

The limit must leave room for the slowest seed that converged in the
exploration, with the machine as loaded as in the exploration, or the
route must get shorter, which is what the floorplan without the Ethernet
rectangle is for. The synchronizer pairs should be placed in one tile
rather than within one tile of each other.

Files: ``checks.txt`` and ``summary.txt`` (the release's own output),
``excerpt_seed1.txt`` and ``placement_seed1.png`` (``tools/run_record.py``).
