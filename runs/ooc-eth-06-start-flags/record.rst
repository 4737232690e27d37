Transmit side out of context after the start flags
==================================================

``make ooc-eth-20 ETH_SEED=n`` ran on seeds 1 to 6 side by side at
``34c189d`` (RTL of ``525e1b2``: the packet buffers' start flag and one
``stream_register_pair`` module for the slice pairs), with clk_eth at
6.0 ns and clk_dp at 7.8125 ns, a third faster than their clocks.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_eth (MHz)
     - clk_dp (MHz)
   * - 1
     - 181.39
     - 204.67
   * - 2
     - 172.27
     - 189.86
   * - 3
     - 167.50
     - 199.48
   * - 4
     - 181.79
     - 199.40
   * - 5
     - 171.94
     - 195.69
   * - 6
     - 174.61
     - 207.38

Every seed meets both clocks. The least margin, 0.030 ns on seed 3, is
at the answer buffer's last-byte flag: the frame-pipeline reset enters
the packet start (``start_armed && !rst``) and then passes four more LUT
levels with the compare of the byte index into ``out_last``::

  clk-to-q  0.460   0.460  pipeline_reset_TRELLIS_FF_Q.Q
  cell      0.208   2.314  answer_buffer.reader.rst_LUT4_Z.D -> F
  cell      0.208   6.289  answer_buffer.single_LUT4_A.D -> F
  setup     0.000   6.958  answer_buffer.out_last_TRELLIS_FF_Q.DI
  report arrival 5.970 ns (path estimate 6.958 ns), slack 0.030 ns

The reset term is not needed there: the reader and the output slice give
the reset priority, and the last start in a reset falls in the clock after
it, so the byte index and the last-byte flag could load on the flag alone.
The 22-raster build was not run.
