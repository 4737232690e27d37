I/O-only place and route with the real units
============================================

These runs brought ``make pins-pnr`` and ``make crossings-io`` back after
the snapshot, SPI, deskew and stream units were added. Each used the working
tree on top of ``b275748``, with changes not yet committed (among them
``eth_tx`` and the receive data delay of ``rgmii_rx``), nextpnr 0.11.1 with
its default placer, and at most four runs on the machine at once.

Cause and fix
-------------

Both targets stopped in elaboration, with 20 errors such as these:

::

   rtl/top/scanner_top.sv:481:3: error: unknown module 'stream_settings'
   rtl/top/scanner_top.sv:411:6: error: port 'interval_cancel' does not exist in 'search_engine'
   rtl/top/scanner_top.sv:565:6: error: port 'tx_pipeline_reset' does not exist in 'eth_tx'

The I/O-only design read only the common, generated and top-level sources,
and stood in for the Ethernet transmit side with a register that crossed
from clk_dp to clk_eth unsynchronized. It now reads every source list but
those of the front end, the search and the grid, and the stand-ins cover
only ``dc_iq_correct``, ``channelizer``, ``search_engine`` and
``grid_array``. Every I/O cell and every clock crossing is therefore the
real one. The design has 9,798 LUT4, 13,173 flip-flops and 13 DP16KD.

The first route with the new stand-ins failed three crossing checks on the
grid stream FIFO:

::

   FAIL [unlisted] block RAM grids.fifo.g_lane[2].ram.g_narrow.ram does not write on exactly one of its two ports
   FAIL [unlisted] block RAM grids.fifo.g_lane[1].ram.g_narrow.ram does not write on exactly one of its two ports
   FAIL [ram_data] block RAM grids.fifo.g_lane[0].ram.g_narrow.ram: its clk_eth port is not reached ...

The ``grid_array`` stand-in held the sequence field of its stream tap at
zero, so synthesis tied the write enables of lanes 1 and 2 low. The
stand-in now counts through every field of the tap, and the check passes.

Results
-------

nextpnr stops both targets because clk_eth misses 125 MHz. The routed
designs are written all the same, and the checks of the two targets were
run on them by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_eth
     - clk_dp
     - clk_rx
     - Routed check
   * - before, either target
     - not built
     - not built
     - not built
     - not run
   * - ``make pins-pnr``, seed 1
     - 110.49 MHz, fail
     - 125.13 MHz
     - 167.45 MHz
     - PLL check passes
   * - the same netlist, seed 2
     - 93.98 MHz, fail
     - 123.29 MHz
     - 180.21 MHz
     - not run
   * - the same netlist, seed 3
     - 100.70 MHz, fail
     - 120.13 MHz
     - 176.43 MHz
     - not run
   * - ``make crossings-io``, seed 1
     - 105.47 MHz, fail
     - 123.85 MHz
     - 163.83 MHz
     - 110 passed, 0 failed

Every other clock passes on every run. The worst clk_eth paths start at the
transmit reset or the frame-pipeline reset of ``eth_tx`` and run through the
arbiter's handshakes into the reset or clock enable of a stream or status
reader, with 2.3 ns of logic and 6.8 to 8.4 ns of routing:

::

   Info:   clk-to-q  0.46  0.46 Source ethernet.pipeline_reset_TRELLIS_FF_Q.Q
   Info:      logic  0.21  1.50 Source ethernet.answer_buffer.reader.rst_LUT4_Z.F
   Info:      logic  0.21  3.55 Source ethernet.framer.in_payload_LUT4_B.F
   Info:      logic  0.21  4.96 Source live.reader.accept_LUT4_Z.F
   Info:      setup  0.36  9.05 Source live.reader.fetches_left_TRELLIS_FF_Q_8.LSR

The PLL check of the seed 1 route gives:

::

   pins: pll_a CLKI net $glbnet$adc_clk$TRELLIS_IO_IN, pad route X0/Y0/G_JPCLKT61 > X0/Y0/G_LDCC1CLKI > X0/Y0/G_CLKI_LDCC1
   pins: pll_b CLKI net $glbnet$clk_ref25$TRELLIS_IO_IN, pad route X0/Y0/G_JPCLKT31 > X0/Y0/G_RDCC4CLKI > X0/Y0/G_CLKI_RDCC4
   pins: OK, PLLs at their corners with references on primary clock nets

The configuration of the same route sets ``DELAY.DEL_VALUE 1000011`` (code
67) in the IOLOGIC of all five receive pins (tiles ``MIB_R50C126``,
``MIB_R52C126`` and ``MIB_R53C126``), and in no other IOLOGIC.

What is open
------------

The clk_eth miss is the one of the complete image, and no seed of these
runs meets it. The targets will pass only when the transmit side closes, or
when the I/O-only route takes the floorplan of ``make pnr``, which these
runs did not try. The PLL check was not run on seeds 2 and 3, and the
crossing check was run only on the route of ``make crossings-io``.
