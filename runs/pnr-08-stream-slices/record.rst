Route with stream slices and block RAM groups
=============================================

These runs placed and routed ``85bb9bb``, which added to ``912a6f3`` the
register slices on the three streams into ``eth_tx``, the streams' clk_eth
side in the Ethernet region, the ranker's occupied flags set from its
registered write, and the block RAM groups of the grid tiles
(*Floorplan*, section Block RAM groups). To see what the groups do, two
more seeds ran the same netlist with the groups switched off in a copy of
``flow/floorplan.py`` (every block RAM free). Packed, the design needs
48,968 flip-flops (58%) and 57,219 LUTs (68%).

.. list-table::
   :header-rows: 1

   * - Floorplan, seed
     - clk_dp (96)
     - clk_eth (125)
     - clk_sram (64)
     - rgmii_rxc (125)
     - adc_clk, clk_ref
   * - groups, 1
     - stopped in placement
     -
     -
     -
     -
   * - groups, 2
     - 94.22 fail
     - 106.06 fail
     - 71.38
     - 146.09
     - 119.09, 73.54
   * - groups, 3 and 4
     - stopped while routing
     -
     -
     -
     -
   * - no groups, 1
     - 88.61 fail
     - 83.21 fail
     - 80.78
     - 152.60
     - 96.09, 70.81
   * - no groups, 5
     - stopped while routing
     -
     -
     -
     -

With the groups, seed 1's static placer did not converge: after 40 minutes
its block RAM overlap still stood at 20.4%, and it was stopped. Seeds 3 and
4 were stopped while routing, after their placement estimates (clk_dp
57.8 and 74.2 MHz) showed no chance of closing, to free the machine for the
next run. The estimates of the other seeds were as low and routed 20 to
30 MHz faster.

Causes
------

Seed 2 with the groups came within 0.2 ns of clk_dp. Its worst path left
a channelizer history RAM placed at X71/Y82 through the bare block RAM
output (4.85 ns clock to output) and 5.76 ns of routing to the lane's word
register at X17/Y35. The groups leave only 28 block RAM sites outside the
Ethernet rectangle for the 32 channelizer and sample-buffer RAMs, so some
of them sit at the lower right (review row V6). Its worst clk_eth path ran
from the echo reader in ``eth_rx`` through the shared framer to the enable
of the ARP flag, seven levels and 9.43 ns.

Without the groups (seed 1) clk_dp failed in the grid stream's settings
logic and clk_eth in the dwell status packets' read side, which was placed
outside the Ethernet region, 12 ns with six levels.

The crossing check on seed 2 passed 110 of 111 crossings. It failed the
snapshot's retune toggle synchronizer, whose flops were 3.492 ns apart
against 3.472 ns, as on seed 1 of ``912a6f3`` (4.380 ns).

Fixes for the next run
----------------------

- The channelizer history is read through the block RAM's output
  register (``dual_port_ram``), which replaces the fabric word register,
  so the bare output no longer drives a route (``1198c9b``).
- The echo reply and the answer enter ``eth_tx`` through register slices,
  like the streams (``1198c9b``).
- The Ethernet region claims ``dwells.output_side`` (``7fbfb1d``).
- The timebase region claims the retune synchronizer's flops.

The groups stay, because the only seed of each kind that finished gave
94.22 against 88.61 MHz for clk_dp and 106.06 against 83.21 MHz for
clk_eth. ``excerpt_seed2.txt`` and ``placement.png`` are from seed 2 with
the groups, ``excerpt_nogroups_seed1.txt`` from seed 1 without them.
