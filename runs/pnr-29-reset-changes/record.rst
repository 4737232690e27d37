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
     - 9,087
     - 110.40
     - 134.30
     - every clock met: clk_sram 89.49, rgmii_rxc 155.79, clk_ref 76.55,
       adc_clk 98.35 MHz; the hold pass and the checks were not run on it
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

Routing converged on two seeds of seven. Seed 2 passed the time limit
with 1,294 arcs queued, so its ``timeout`` was stopped by hand to let the
router go on. It finished routing after 9,087 s (router time 9,086.51 s,
653,403 router iterations, the last 1,000 of them taking about 900 s)
and meets every clock. Seeds 3, 4, 5 and 7 were stopped after 1,200 to
1,400 s of routing with 200,000 to 242,000 arcs queued and a queue that
had stopped shrinking, while batches of 1,000 router iterations took 30
to 170 s instead of 1 to 7 s. Seed 6 was stopped after 3,620 s with
142,365 arcs queued, shrinking again after such a slow stretch. Where
the slow stretches congest was not measured. No release was run on this
RTL; the release seeds 1, 2, 6 and 3 come from this run.
