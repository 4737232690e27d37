Ethernet receive out of context at 6.0 ns
=========================================

``make ooc-eth-rx`` did not build. Its ``read_verilog -lib`` of the ECP5
cell library left ``DELAYG`` without the parameters that ``rgmii_rx``
sets, and ``read_slang`` stopped::

   rtl/eth/rgmii_rx.sv:27:8: error: parameter 'DEL_MODE' does not exist in 'DELAYG'

Since ``1027c81`` the cell library is read by ``read_slang`` itself, as
in ``make ooc-eth`` and the full synthesis. The unit was then timed on
seeds 1 to 3 at 6.0 ns for clk_eth and clk_rx (166.7 MHz, a third above
125 MHz). The RTL was that of ``21a5ff9``.

=====  ================  ===============  ================
Seed   clk_eth (MHz)     clk_rx (MHz)     clk_ref (MHz)
=====  ================  ===============  ================
1      181.62            173.31           214.27
2      183.32            173.31           201.21
3      179.08            182.78           216.87
=====  ================  ===============  ================

Every clock is met on every seed (``pnr: every clock met``). The placer's
estimates were lower (seed 1: clk_eth 150.13, clk_rx 163.21 MHz). Only
three seeds were run.
