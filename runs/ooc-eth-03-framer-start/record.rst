The framer's start without the ARP flag
=======================================

On one seed of ``9b64118`` the transmit arbiter's ARP flag (``arp_framed``)
reached the framer's state enable through six LUTs and missed 8 ns by
0.557 ns. The flag entered the ARP source's valid (``arp_valid &&
!arp_framed``), which passed the AND-OR of the select with every source's
valid and the framer's close mask into the framer's idle and payload
transitions. Since ``d913a5d`` the framer starts on the select alone,
masked in the close clock, and reads its payload valid only in the payload
state, where the ARP source is never selected. A source is picked only
while it offers a payload and holds it until its frame is handed over, so
every frame starts in the same clock as before. The logs of ``make
eth-smoke`` and ``make eth-verify`` equal those of ``1016e94`` line for
line but for the run times.

The runs are ``make ooc-eth-20`` with 20 rasters, clk_eth at 6.25 ns and
clk_dp at 7.8125 ns, two seeds side by side. The first column is
``1016e94`` built by the same flow (``9f3e129``), the second ``d913a5d``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_eth, seeds 1 to 6 (MHz)
     - 172.53, 163.75, 171.38, 177.34, 174.46, 161.42
     - 163.21, 172.86, 175.22, 160.57, 161.11, 178.51
   * - clk_dp, seeds 1 to 6 (MHz)
     - 184.54, 179.47, 201.78, 201.86, 191.46, 196.62
     - 212.59, 196.89, 181.79, 191.98, 176.68, 178.09
   * - LUT4 and flip-flops, synthesis alone
     - 1,879 and 1,829
     - 1,880 and 1,829
   * - Deepest path from ``arp_framed``, seed 1
     - 4 LUTs, into the framer's state and the output slice
     - 2 LUTs, into the select
   * - Arrival at the framer's state enable, seeds 1 to 6 (ns)
     - 4.95, 4.87, 5.17, 5.39, 5.03, 5.26
     - 5.07, 5.58, 5.15, 5.86, 6.06, 5.41

Out of context the ARP flag was never the framer's worst input, so the
arrival at its state enable does not fall. That arrival now comes from the
sources' slices through the payload's valid and last in the payload state,
five LUTs before and after the change, for example on seed 5::

  clk-to-q  0.460   0.460  report_slice.out_last_TRELLIS_FF_Q.Q
  cell      0.208   5.519  framer.state_TRELLIS_FF_Q_CE_LUT4_Z.D -> F
  report arrival 6.058 ns (path estimate 6.186 ns), slack 0.192 ns

Shortening that path needs a register between the source select and the
framer, which changes when payload bytes leave their sources, and was not
done. The worst clk_eth endpoint is a register slice in front of or behind
the framer on seeds 1 to 5 and the framer's payload flag, by the same path
as its state, on seed 6. On seed 4 it is the framer slice's ready into the
record slice::

  Info: Max frequency for clock 'clk_eth': 160.57 MHz (PASS at 160.00 MHz)
  Info:   clk-to-q  0.46  0.46 Source framer_slice.spare_valid_TRELLIS_FF_Q.Q
  Info:      setup  0.00  6.23 Source report_slice.spare_data_TRELLIS_FF_Q_1.CE

A first version started the framer on a register of its own that was set
and cleared with the select. The frames were the same, but synthesis then
moved the enable of the record reader's word index, in the unchanged
``report_buffer``, into its synchronous reset, six LUTs deep. Three of
six seeds missed 160 MHz (153.68 to 174.03 MHz), seeds 2 and 4 on that
path. With the select alone the reset stays two LUTs deep, as before.

Not run: the 22-raster build out of context, and the full device.
