Reset and event changes on the device
=====================================

The netlist of ``777feda`` was placed and routed with ``make pnr SEED=n``
and ``PNR_LIMIT=6000`` on seeds 1, 5, 3, 6 and 2 side by side, and later
seeds 4 and 7. Against ``df7339e`` (``runs/release-10``) its RTL sends each
dwell event on the clk_dp edge of its strobe (the dwell timer's
``first_issue`` and ``end_issue``, the report taken at ``eth_tx``'s
handshake), sets the clk_dp reset copies while a dropout holds PLL A in
reset (``dp_stopped``), holds the command engine in reset until PLL B has
held its first lock for 50 us, keeps the status output and the answer
slices through a PLL B reset, arms a walk start again after a reset, and
gives initial values to the flops whose value kept state takes at every
edge. The CI checks of the same RTL ran on the machine during placement
and routing.

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing (s)
     - clk_dp (MHz)
     - clk_eth (MHz)
     - Result
   * - 1
     - 3,786
     - 114.94
     - 133.82
     - every clock met: clk_sram 98.83, rgmii_rxc 156.08, clk_ref 77.80,
       adc_clk 91.31 MHz; crossings 113 of 113; I/O budgets 201 of 201
   * - 2
     - stopped unfinished after 9,083
     -
     -
     - in the tail with 51 arcs queued, about 900 s per 1,000 router
       iterations, stopped by hand after the hold pass of seed 1
   * - 5, 3, 6
     - stopped after about 1,400, 1,400 and 3,850
     -
     -
     - 242,033, 201,916 and 142,804 arcs queued, stalled
   * - 4, 7
     - stopped after about 1,550 and 1,390
     -
     -
     - 232,097 and 235,347 arcs queued, stalled

The crossing check finds two crossings more than on ``df7339e``: the
reset synchronizer ``reset_stopped`` (clk_ref to clk_dp, 1.429 ns against
3.472 ns) and the held bus of the dwell timer's descriptor and end
registers into ``dwell_control`` (4.224 ns against 80 ns). The engine's
reset synchronizer now starts from ``first_lock_hold`` (1.428 ns against
2.667 ns). On seed 1 the clk_dp critical path runs from the channelizer's
``timer_valid`` through the dwell timer's ``first_word`` logic into the
clock enable of ``interval_desc`` (8.70 ns), and the clk_eth path from the
snapshot readback's reset copy into its ``fetch`` flag (7.47 ns).

Hold on the first route of seed 1 fails as on every earlier route under the
assumed 0.6 ns clock-tree skew: 12,697 of 102,649 connections, worst
-0.425 ns, +0.175 ns without the skew.

The hold pass that ``make pnr`` ends with then rerouted 8,737 of 9,319
targets in 6,059 s (101 met without a change, 672 with no free path).
Afterwards 2,287 connections fail, worst -0.425 ns, +0.175 ns without the
skew, and seed 1 still meets every clock, with clk_dp at 103.77 MHz
(114.94 before the pass), clk_ref 77.85 MHz and the others unchanged.
The crossings (113 of 113) and the I/O budgets (201 of 201) pass on the
design after the pass as well.

.. list-table::
   :header-rows: 1

   * - Seed 1
     - First route
     - After the hold pass
   * - failing hold connections
     - 12,697
     - 2,287
   * - clk_dp (MHz)
     - 114.94
     - 103.77
   * - crossings
     - 113 of 113
     - 113 of 113
   * - I/O budgets
     - 201 of 201
     - 201 of 201

Routing converged on one seed of seven. Seed 2 passed the time limit with
1,294 arcs queued, so its ``timeout`` was stopped by hand to let the
router go on, and it was stopped unfinished, still in the tail, once the
hold pass of seed 1 had ended. This is
the known stall of about half of the seeds, here worse, and where the
stalled seeds congest was not measured. No release was run on this RTL.
