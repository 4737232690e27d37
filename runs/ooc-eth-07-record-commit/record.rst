Transmit side out of context with the record published on its last word
=========================================================================

``make ooc-eth-20 ETH_SEED=n`` ran on seeds 1 to 6 side by side at
``54673e4``, where the report buffer writes each record's length into a
register of its slot on the edge that takes the last word and steps the
record count on that edge, and at ``3c8df4e`` before it. clk_eth is timed
at 6.0 ns and clk_dp at 7.8125 ns, a third faster than their clocks.

The first build of the change held the two lengths in an unpacked array,
which yosys mapped into LUT RAM (``TRELLIS_RAMW`` 16 to 18). A LUT RAM
written in clk_dp and read in clk_eth would reach the crossing check as a
FIFO read port, so the lengths are now two plain registers
(``slot0_length``, ``slot1_length``), checked as a held bus. The table is
of that build.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_eth, before (MHz)
     - clk_eth, after (MHz)
     - clk_dp, before (MHz)
     - clk_dp, after (MHz)
   * - 1
     - 181.39
     - 176.30
     - 204.67
     - 209.73
   * - 2
     - 172.27
     - 171.35
     - 189.86
     - 189.43
   * - 3
     - 167.50
     - 161.73
     - 199.48
     - 198.06
   * - 4
     - 181.79
     - 175.32
     - 199.40
     - 184.40
   * - 5
     - 171.94
     - 173.76
     - 195.69
     - 203.75
   * - 6
     - 174.61
     - 183.82
     - 207.38
     - 201.37

The figures before the change repeat ``runs/ooc-eth-06-start-flags``
exactly. The change takes 48 LUTs out (2,646 to 2,598) and adds 15 flops
(1,890 to 1,905): 16 length bits in, the closing sequence's commit flag
out.

Seed 3 misses clk_eth at 161.73 MHz against 166.67 MHz. Its critical path
does not pass the report buffer. It is the framer slice's ``spare_valid``
reset, the path that seed 6 of ``runs/release-11`` missed on the device::

  clk-to-q  0.46  0.46  reset_pending_TRELLIS_FF_Q.Q
  logic     0.21  3.18  reset_pending_LUT4_D_Z_LUT4_D_Z_LUT4_D.F
  logic     0.21  4.62  framer_slice.spare_valid_TRELLIS_FF_Q_LSR_LUT4_Z.F
  logic     0.21  5.38  framer_slice.spare_valid_TRELLIS_FF_Q_LSR_LUT4_D.F
  setup     0.00  6.18  framer_slice.spare_data_TRELLIS_FF_Q_4.CE

No seed has a report buffer path as its clk_eth critical path. The worst
path through the new registers on seed 3 is the clk_dp to clk_eth length
read into ``single_word``, 3.50 ns, which the crossing check bounds
against 48 ns. The 22-raster build (``make ooc-eth-22``) was run on seed 1
only, at ``c092cc7`` with the same RTL: clk_eth 176.30 MHz and clk_dp
209.73 MHz, the figures of the 20-raster build.
