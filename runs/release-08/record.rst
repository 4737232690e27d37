Eighth release run from a clean checkout
========================================

``make release PNR_LIMIT=7200`` ran from a fresh clone of ``c8fc1c1``
(RTL of ``b3f4265``) with an empty ``build/`` and an empty home folder,
seeds 7, 4, 3 and 1, committed seed 7. ``PNR_LIMIT`` was set to 7,200 s on
the command line, below the default of 9,000 s, so that the run ended
within the working day; it stopped seeds 4 and 1. The clone lay in a
different folder from the exploration (``runs/pnr-26-two-slices``), so the
synthesized netlist differs from the exploration's only in the checkout
path inside the ``src`` attributes (``cmp`` after replacing the path finds
no difference). Seeds 7 and 3 routed to the same configuration as in the
exploration, byte for byte.

The release fails on the seed rule and on hold; every other check
passed. Summary in ``summary.txt``, step verdicts in ``checks.txt``.

- Committed seed 7 meets every clock: clk_dp 105.15, clk_eth 127.05,
  rgmii_rxc 146.48, clk_sram 106.48, adc_clk 123.32, clk_ref 79.09 MHz;
  crossings 111 of 111; I/O budgets 201 of 201; bitstream packed. Its
  placement is that of ``runs/pnr-26-two-slices`` (``placement_seed7.png``).
- Seed 3 meets every clock but clk_eth (122.46 MHz, the readback packets'
  send side, -0.166 ns); crossings 111 of 111.
- Seed 4 was stopped by ``PNR_LIMIT`` after 5,931 s of routing with 372
  arcs queued, seed 1 after 6,263 s with 15,602. Their crossing and hold
  steps fail for want of a routed design. No seed besides 7 meets every
  clock, so the seed rule fails.
- Hold fails on seeds 7 and 3 under the assumed 0.6 ns clock-tree skew, as
  on every seed so far: 13,139 and 13,551 of 103,221 connections, worst
  -0.425 ns, and +0.175 ns without the skew.

Checks outside the routes (seconds): ``synth`` PASS (190); ``test`` PASS
(960), 33 of 33; ``coverage`` PASS (1,555), line coverage 91.2%;
``netlist-smoke`` PASS (1,469); ``tb-icarus-smoke`` PASS (507), 3 passed,
no unknown output or driven bidirectional pin for 200 us after reset;
``tb-full-length`` PASS (210), 32.0000 Msps with none dropped, 32.0000
Mwords/s into the SRAM, live stream 2.0000 Msps, worst report latency
289.0 us; ``pins`` PASS (1).

Next
----

A second seed needs the readback packets' send side decided a clock
ahead (``runs/pnr-26-two-slices``, Next), and a limit that covers seeds
whose tail runs past 5,000 s of routing on a loaded machine.
