Tenth release run from a clean checkout
=======================================

``make release PNR_LIMIT=6000`` ran from a fresh clone of ``df7339e``
(RTL of ``525e1b2``) with an empty ``build/`` and an empty home folder,
seeds 1, 5, 3 and 6, committed seed 1. The seeds were taken from the
exploration of the same RTL (``runs/pnr-28-buffer-start``), where all four
had finished routing in 29 to 39 minutes, so the limit of 6,000 s left
room for a loaded machine and stopped no seed. The synthesized netlist
equals the exploration's once the ``src``, ``cell_src`` and
``module_src`` attributes, which name the checkout path, are set aside,
and every seed routed to the exploration's configuration byte for byte.
Routes and checks shared the machine with the routes of the next change.

The release fails on hold only. Summary in ``summary.txt``, step
verdicts in ``checks.txt``.

- Committed seed 1 meets the setup of every clock: clk_dp 114.13, clk_eth
  136.50, rgmii_rxc 155.67, clk_sram 109.71, adc_clk 107.87, clk_ref
  85.88 MHz; crossings 111 of 111; I/O budgets 201 of 201; bitstream
  packed (1,764,804 bytes). Its placement is in
  ``runs/pnr-28-buffer-start`` (``placement_seed1.png``).
- Seed 5 meets the setup of every clock: clk_dp 111.68, clk_eth 129.84,
  rgmii_rxc 148.39, clk_sram 106.66, adc_clk 108.39, clk_ref 76.25 MHz;
  crossings 111 of 111.
- Seeds 3 and 6 miss clk_eth at 118.22 and 120.90 MHz, at a stream
  slice's ``spare_valid`` reset (``runs/pnr-28-buffer-start``); crossings
  111 of 111 each.
- Hold fails on every seed under the assumed 0.6 ns clock-tree skew:
  12,846, 12,401, 12,307 and 12,740 of 103,174 connections, worst
  -0.425 ns, and +0.175 ns without the skew. The seed rule counts hold, so
  no seed passes it.

Checks outside the routes (seconds): ``synth`` PASS (222); ``test`` PASS
(892), 33 of 33; ``coverage`` PASS (1,453), line coverage 91.2%;
``netlist-smoke`` PASS (1,648); ``tb-icarus-smoke`` PASS (653), 3 passed,
no unknown output or driven bidirectional pin for 200 us after reset;
``tb-full-length`` PASS (224), 32.0000 Msps with none dropped, 32.0000
Mwords/s into the SRAM, live stream 2.0000 Msps, worst report latency
289.0 us; ``pins`` PASS (1). Routing took 2,956 s for all four seeds.

An earlier release run of ``7270705`` was stopped before its end
(``runs/pnr-27-readback-start``).

Next
----

Hold stays open until the data sheet's clock skew replaces the assumed
figure or the short connections gain delay. Seeds 3 and 6 point at the
stream slices' ``spare_valid`` reset.
