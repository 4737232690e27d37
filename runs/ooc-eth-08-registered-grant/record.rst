Transmit side out of context with the arbiter's grant registered
================================================================

``make ooc-eth-20 ETH_SEED=n`` ran on seeds 1 to 4 side by side at
``2bf0b1a`` and with the change, and seeds 5 to 9 ran the same
``nextpnr-ecp5`` command on the netlist of seed 1. clk_eth is timed at
6.0 ns and clk_dp at 7.8125 ns, a third faster than their clocks.

The MAC slice's ready reached the framer slice through the arbiter's
``source_ready``, which combined ``frame_ready`` with the select, the busy
and wait flags and the pipeline-reset hold (``reset_pending`` or
``pipeline_reset``). Seed 3 missed clk_eth on it, and seed 2 of the
release of ``54673e4`` missed on the same path::

  clk-to-q  0.46  0.46  reset_pending_TRELLIS_FF_Q.Q
  logic     0.21  3.18  reset_pending_LUT4_D_Z_LUT4_D_Z_LUT4_D.F
  logic     0.21  4.62  framer_slice.spare_valid_TRELLIS_FF_Q_LSR_LUT4_Z.F
  logic     0.21  5.38  framer_slice.spare_valid_TRELLIS_FF_Q_LSR_LUT4_D.F
  setup     0.00  6.18  framer_slice.spare_data_TRELLIS_FF_Q_4.CE

The arbiter now registers its grant (``granted``, the select with no
blocking term) a clock ahead from the next values of its select, busy and
wait flags and from ``hold_next``, which ``eth_tx`` forms from the next
values of ``reset_pending`` and ``pipeline_reset``. The ready toward the
framer slice is the grant and ``frame_ready``, and the frame's valid is
the grant and the source's valid. The grant equals the expression it
replaces in every clock, so the ports behave exactly as before. Two
simulation checks compare the grant with that expression and
``hold_next`` with the hold of the next clock. A grant formed without the
hold, a grant formed from the present wait flag and a ``hold_next`` taken
from the present hold each made ``tb_eth_resets`` (``+scenario=resets``)
stop on one of them.

The slacks are the worst over the endpoints of each unit in the survey
(``tools/path_survey.py``). After the change the arbiter's worst endpoint
is the grant flop.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_eth, before (MHz)
     - clk_eth, after (MHz)
     - framer slice slack, before (ns)
     - framer slice slack, after (ns)
     - arbiter slack, before (ns)
     - arbiter slack, after (ns)
   * - 1
     - 176.30
     - 177.94
     - 0.943
     - 1.633
     - 1.909
     - 1.417
   * - 2
     - 171.35
     - 190.66
     - 0.244
     - 1.612
     - 1.095
     - 1.118
   * - 3
     - 161.73
     - 176.21
     - -0.183
     - 1.313
     - 1.588
     - 1.296
   * - 4
     - 175.32
     - 175.07
     - 0.528
     - 1.610
     - 1.465
     - 1.255
   * - 5
     - 173.76
     - 179.92
     - 0.566
     - 1.417
     - 1.573
     - 1.135
   * - 6
     - 183.82
     - 183.55
     - 1.329
     - 1.449
     - 1.632
     - 1.306
   * - 7
     - 183.76
     - 177.94
     - 1.469
     - 1.280
     - 2.347
     - 0.988
   * - 8
     - 177.40
     - 173.76
     - 0.719
     - 1.945
     - 1.508
     - 1.459
   * - 9
     - 180.86
     - 170.13
     - 1.820
     - 1.894
     - 2.194
     - 1.166

clk_dp meets on every seed (184.40 to 217.34 MHz before, 185.22 to 224.82
MHz after). The figures before the change repeat
``runs/ooc-eth-07-record-commit`` on seeds 1 to 6. The change adds 7 LUTs
(1,878 to 1,885) and one flop (1,905 to 1,906).

No clk_eth critical path passes the arbiter any more. The worst path into
the framer slice now starts in the framer (``framer.state``,
``framer.held``) on six seeds, at ``pipeline_reset`` on seeds 3 and 6 and
at the slice's own ``out_valid`` on seed 2. The path into the grant flop
runs through the pipeline-reset next state, about five LUTs, with at
least 0.99 ns to spare. The seeds are now
limited elsewhere: the packet buffers' ``start_armed`` and their slices'
resets behind ``pipeline_reset``, the framer's payload steering
(``framer.entry``, ``framer.payload_ready``), the status slice and the
MAC's state.

A second form of ``hold_next`` left out the idle term, which only decides
whether the hold comes from the request or from the reset itself. It cut
the grant's path by two LUTs, but seeds 7 and 8 of its netlist missed
clk_eth at 161.55 and 162.92 MHz, at an answer buffer slice reset and at
``framer.entry``, neither of them near the arbiter. It was not kept.

The 22-raster build (``make ooc-eth-22``) was run on seed 1 only and
gives the 20-raster figures, clk_eth 177.94 MHz and clk_dp 186.53 MHz.
With the change, ``make lint``, ``make lint-eth``, ``make lint-eth-verify``,
``make eth-smoke`` (4 of 4), ``make eth-verify`` (23 of 23) and
``make tb-resets`` (8 of 8 cases, 20 of 20 self-tests) pass. The full
device was not placed and routed, and the four-state run
(``make tb-icarus-smoke``) was not repeated.
