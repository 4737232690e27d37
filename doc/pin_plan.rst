Pin and bank plan
=================

The scanner uses 142 of the 259 pins of the LFE5U-85F in the CABGA554
package: 127 port bits of ``scanner_top`` plus the complement pins of the 15
LVDS pairs. This plan goes to board layout and is frozen. The second release
(22 rasters) closes on exactly these pins. Sites, banks and clock functions
come from the Trellis database of the device, and ``make pins`` checks the
constraints in ``constraints/scanner.lpf`` against the table below.

Banks
-----

Every bank runs at a single VCCIO. The ADC sits on bank 6 at 2.5 V, because
the on-chip 100-ohm differential termination of the LVDS inputs needs a
2.5 V supply.

====  =====  =========  ================  ==============================================
Bank  VCCIO  Pins used  Pins in package   Use
====  =====  =========  ================  ==============================================
0     3.3 V  30         32                SRAM address and control
1     3.3 V  38         40                SRAM data and byte writes
2     3.3 V  13         32                tuner SPI and control, front end, 1PPS, LEDs
3     2.5 V  17         48                RGMII, MDC and MDIO, PHY control, 25 MHz reference
4     3.3 V  0          14                spare
6     2.5 V  35         48                ADC data and clock pairs, ADC SPI and reset
7     2.5 V  4          32                test points, spare pairs
8     3.3 V  5          13                QSPI flash
====  =====  =========  ================  ==============================================

Clocks and PLLs
---------------

Three clocks enter on pins, each on the true pin of a primary clock input.

=========  ====  ========  =========  ==================================================
Port       Site  Function  Frequency  Route
=========  ====  ========  =========  ==================================================
adc_clk    H3    PCLKT6_1  32 MHz     primary clock net (LDCC), capture cells and PLL A
clk_ref25  H24   PCLKT3_1  25 MHz     primary clock net (RDCC), clk_ref and PLL B
rgmii_rxc  H25   PCLKT3_0  125 MHz    primary clock net, clk_rx
=========  ====  ========  =========  ==================================================

PLL A is placed at the lower-left corner (``X2/Y94/EHXPLL_LL``) and PLL B at
the lower-right corner (``X124/Y94/EHXPLL_LR``) by ``BEL`` attributes in
``scanner_top``. Without them nextpnr picks the upper corners. Note that
neither reference uses the PLL's own input pad (W2 for the lower-left PLL is a
C/D pair and no PCLK site). Each reference reaches its PLL through the
primary clock network instead, which is a dedicated clock route with no
general routing. ``make pins-pnr`` shows this route in the routed design.

=====  ======  =======  =======  =======  ==========================================
PLL    Input   VCO      CLKOP    CLKOS    Dividers (CLKI, CLKFB, CLKOP, CLKOS)
=====  ======  =======  =======  =======  ==========================================
A      32 MHz  768 MHz  96 MHz   64 MHz   1, 3, 8, 12 with INT_OP feedback
B      25 MHz  625 MHz  125 MHz  125 MHz  1, 5, 5, 5 with INT_OP, CLKOS 90 degrees late
=====  ======  =======  =======  =======  ==========================================

``ecppll`` proposes a VCO of 576 MHz for PLL A. The plan keeps 768 MHz,
which is inside the 400 to 800 MHz range and gives the same output
frequencies.

``rgmii_rxc`` reaches the receive cells only through the primary clock
network. The fixed delay that balances it is set in the IOLOGIC of each RXD
and RX_CTL pin (*External interface timing*, section RGMII receive), and the
routed design of ``make pins-pnr`` carries it on all five pins.

LVDS pairs
----------

An LVDS input uses the true pin of a pair, and its complement pin (the Pair
column) carries nothing else. The database allows LVDS inputs on PIO A of an
A/B pair and on PIO C of a C/D pair on the left and right sides. Bank 6 holds
only 12 A/B pairs in this package, so the clock and ten data lanes sit on
A/B pairs and four data lanes (``adc_d[1]``, ``adc_d[3]``, ``adc_d[4]``,
``adc_d[6]``) on C/D pairs. Thirteen pins of the bank (48 less 35) stay
free. They form six pairs and one single pin:

- N1/N2, an A/B pair (N2 is the VREF pin of the bank),
- H2/H1, the PCLKT6_0 pair (C/D),
- W2/W3, the input pair of the lower-left PLL (C/D),
- R3/P3, T2/R1 and U1/T1 (C/D),
- W6, the D pin of the pair whose C pin (W5) carries ``adc_reset``.

Port table
----------

Each row is one port bit. The Clock column names the domain that launches or
captures the pin. Clock inputs read "source of" their clock.

==============  ====  ====  ====  ========  =========  =================
Port            Site  Pair  Bank  Standard  Direction  Clock
==============  ====  ====  ====  ========  =========  =================
adc_clk         H3    J3    6     LVDS      in         source of clk_adc
adc_d[0]        K2    J1    6     LVDS      in         clk_adc
adc_d[1]        K3    L3    6     LVDS      in         clk_adc
adc_d[2]        L2    M1    6     LVDS      in         clk_adc
adc_d[3]        K1    L1    6     LVDS      in         clk_adc
adc_d[4]        N3    M3    6     LVDS      in         clk_adc
adc_d[5]        P4    P5    6     LVDS      in         clk_adc
adc_d[6]        P6    N4    6     LVDS      in         clk_adc
adc_d[7]        R4    T5    6     LVDS      in         clk_adc
adc_d[8]        V4    U5    6     LVDS      in         clk_adc
adc_d[9]        W4    V6    6     LVDS      in         clk_adc
adc_d[10]       T3    U3    6     LVDS      in         clk_adc
adc_d[11]       P2    P1    6     LVDS      in         clk_adc
adc_d[12]       V1    U2    6     LVDS      in         clk_adc
adc_d[13]       V3    W1    6     LVDS      in         clk_adc
adc_spi_sclk    R6    -     6     LVCMOS25  out        clk_ref
adc_spi_mosi    T4    -     6     LVCMOS25  out        clk_ref
adc_spi_cs_n    U6    -     6     LVCMOS25  out        clk_ref
adc_spi_miso    U4    -     6     LVCMOS25  in         clk_ref
adc_reset       W5    -     6     LVCMOS25  out        clk_ref
sram_a[0]       B4    -     0     LVCMOS33  out        clk_sram
sram_a[1]       A4    -     0     LVCMOS33  out        clk_sram
sram_a[2]       D5    -     0     LVCMOS33  out        clk_sram
sram_a[3]       C5    -     0     LVCMOS33  out        clk_sram
sram_a[4]       E6    -     0     LVCMOS33  out        clk_sram
sram_a[5]       D6    -     0     LVCMOS33  out        clk_sram
sram_a[6]       C6    -     0     LVCMOS33  out        clk_sram
sram_a[7]       B6    -     0     LVCMOS33  out        clk_sram
sram_a[8]       A5    -     0     LVCMOS33  out        clk_sram
sram_a[9]       A6    -     0     LVCMOS33  out        clk_sram
sram_a[10]      A8    -     0     LVCMOS33  out        clk_sram
sram_a[11]      A9    -     0     LVCMOS33  out        clk_sram
sram_a[12]      B8    -     0     LVCMOS33  out        clk_sram
sram_a[13]      C8    -     0     LVCMOS33  out        clk_sram
sram_a[14]      E8    -     0     LVCMOS33  out        clk_sram
sram_a[15]      D8    -     0     LVCMOS33  out        clk_sram
sram_a[16]      D9    -     0     LVCMOS33  out        clk_sram
sram_a[17]      C9    -     0     LVCMOS33  out        clk_sram
sram_a[18]      E10   -     0     LVCMOS33  out        clk_sram
sram_a[19]      D10   -     0     LVCMOS33  out        clk_sram
sram_a[20]      C10   -     0     LVCMOS33  out        clk_sram
sram_ce_n       B10   -     0     LVCMOS33  out        clk_sram
sram_we_n       A10   -     0     LVCMOS33  out        clk_sram
sram_oe_n       A11   -     0     LVCMOS33  out        clk_sram
sram_adv_ld     C11   -     0     LVCMOS33  out        clk_sram
sram_cke_n      B11   -     0     LVCMOS33  out        clk_sram
sram_clk        E11   -     0     LVCMOS33  out        clk_sram
sram_zz         D11   -     0     LVCMOS33  out        clk_sram
sram_bw_n[0]    A12   -     0     LVCMOS33  out        clk_sram
sram_bw_n[1]    A13   -     0     LVCMOS33  out        clk_sram
sram_bw_n[2]    E13   -     1     LVCMOS33  out        clk_sram
sram_bw_n[3]    E14   -     1     LVCMOS33  out        clk_sram
sram_dq[0]      D13   -     1     LVCMOS33  inout      clk_sram
sram_dq[1]      D14   -     1     LVCMOS33  inout      clk_sram
sram_dq[2]      C13   -     1     LVCMOS33  inout      clk_sram
sram_dq[3]      C14   -     1     LVCMOS33  inout      clk_sram
sram_dq[4]      B13   -     1     LVCMOS33  inout      clk_sram
sram_dq[5]      B14   -     1     LVCMOS33  inout      clk_sram
sram_dq[6]      A14   -     1     LVCMOS33  inout      clk_sram
sram_dq[7]      A15   -     1     LVCMOS33  inout      clk_sram
sram_dq[8]      D16   -     1     LVCMOS33  inout      clk_sram
sram_dq[9]      E16   -     1     LVCMOS33  inout      clk_sram
sram_dq[10]     B16   -     1     LVCMOS33  inout      clk_sram
sram_dq[11]     C16   -     1     LVCMOS33  inout      clk_sram
sram_dq[12]     A16   -     1     LVCMOS33  inout      clk_sram
sram_dq[13]     A17   -     1     LVCMOS33  inout      clk_sram
sram_dq[14]     B17   -     1     LVCMOS33  inout      clk_sram
sram_dq[15]     C17   -     1     LVCMOS33  inout      clk_sram
sram_dq[16]     D17   -     1     LVCMOS33  inout      clk_sram
sram_dq[17]     E17   -     1     LVCMOS33  inout      clk_sram
sram_dq[18]     C18   -     1     LVCMOS33  inout      clk_sram
sram_dq[19]     D18   -     1     LVCMOS33  inout      clk_sram
sram_dq[20]     E19   -     1     LVCMOS33  inout      clk_sram
sram_dq[21]     D19   -     1     LVCMOS33  inout      clk_sram
sram_dq[22]     C19   -     1     LVCMOS33  inout      clk_sram
sram_dq[23]     B19   -     1     LVCMOS33  inout      clk_sram
sram_dq[24]     A18   -     1     LVCMOS33  inout      clk_sram
sram_dq[25]     A19   -     1     LVCMOS33  inout      clk_sram
sram_dq[26]     A21   -     1     LVCMOS33  inout      clk_sram
sram_dq[27]     A22   -     1     LVCMOS33  inout      clk_sram
sram_dq[28]     B21   -     1     LVCMOS33  inout      clk_sram
sram_dq[29]     C21   -     1     LVCMOS33  inout      clk_sram
sram_dq[30]     D21   -     1     LVCMOS33  inout      clk_sram
sram_dq[31]     E21   -     1     LVCMOS33  inout      clk_sram
sram_dq[32]     C22   -     1     LVCMOS33  inout      clk_sram
sram_dq[33]     D22   -     1     LVCMOS33  inout      clk_sram
sram_dq[34]     A23   -     1     LVCMOS33  inout      clk_sram
sram_dq[35]     B23   -     1     LVCMOS33  inout      clk_sram
tuner_spi_sclk  D23   -     2     LVCMOS33  out        clk_ref
tuner_spi_mosi  D24   -     2     LVCMOS33  out        clk_ref
tuner_spi_cs_n  B26   -     2     LVCMOS33  out        clk_ref
tuner_spi_miso  B24   -     2     LVCMOS33  in         clk_ref
tuner_lock      D25   -     2     LVCMOS33  in         clk_ref
tuner_reset_n   E26   -     2     LVCMOS33  out        clk_ref
fe_power_en     E24   -     2     LVCMOS33  out        clk_ref
fe_power_good   D26   -     2     LVCMOS33  in         clk_ref
gps_pps         F25   -     2     LVCMOS33  in         clk_adc
led[0]          F26   -     2     LVCMOS33  out        clk_ref
led[1]          E23   -     2     LVCMOS33  out        clk_ref
led[2]          F24   -     2     LVCMOS33  out        clk_ref
led[3]          F22   -     2     LVCMOS33  out        clk_ref
clk_ref25       H24   -     3     LVCMOS25  in         source of clk_ref
rgmii_rxc       H25   -     3     LVCMOS25  in         source of clk_rx
rgmii_rxd[0]    K25   -     3     LVCMOS25  in         clk_rx
rgmii_rxd[1]    J26   -     3     LVCMOS25  in         clk_rx
rgmii_rxd[2]    K24   -     3     LVCMOS25  in         clk_rx
rgmii_rxd[3]    L24   -     3     LVCMOS25  in         clk_rx
rgmii_rx_ctl    L25   -     3     LVCMOS25  in         clk_rx
rgmii_txc       M26   -     3     LVCMOS25  out        clk_eth
rgmii_txd[0]    K26   -     3     LVCMOS25  out        clk_eth
rgmii_txd[1]    L26   -     3     LVCMOS25  out        clk_eth
rgmii_txd[2]    N26   -     3     LVCMOS25  out        clk_eth
rgmii_txd[3]    N24   -     3     LVCMOS25  out        clk_eth
rgmii_tx_ctl    M24   -     3     LVCMOS25  out        clk_eth
mdc             P23   -     3     LVCMOS25  out        clk_ref
mdio            P22   -     3     LVCMOS25  inout      clk_ref
phy_reset_n     P21   -     3     LVCMOS25  out        clk_ref
phy_int_n       N23   -     3     LVCMOS25  in         clk_ref
flash_cs_n      AA2   -     8     LVCMOS33  out        clk_ref
flash_d0        AE2   -     8     LVCMOS33  inout      clk_ref
flash_d1        AD2   -     8     LVCMOS33  inout      clk_ref
flash_d2        AF2   -     8     LVCMOS33  inout      clk_ref
flash_d3        AE1   -     8     LVCMOS33  inout      clk_ref
test_point[0]   J6    -     7     LVCMOS25  out        none
test_point[1]   K6    -     7     LVCMOS25  out        none
test_point[2]   H4    -     7     LVCMOS25  out        none
test_point[3]   L5    -     7     LVCMOS25  out        none
==============  ====  ====  ====  ========  =========  =================

Checking the plan
-----------------

Run ``make pins`` to check the plan and ``make pins-selftest`` to show that
the check catches the bad inputs in ``tests/cases/pins_bad_*.lpf``. The check
takes the port bits of ``scanner_top`` from the RTL through yosys and reads
the Trellis database at run time (``TRELLIS_DB`` or the installed share
directory). It fails when any of these holds:

- A port bit has no LOCATE or no IO_TYPE, or a constraint names no port bit.
- A site is not a package pin, or two ports (or a port and the complement
  pin of an LVDS pair) share a site.
- A bank mixes VCCIO classes or differs from the bank table.
- An LVDS input is not on the true pin of an LVDS input pair, or it lacks
  ``DIFFRESISTOR=100``.
- A clock input is not on the true pin of a PCLK input, or the FREQUENCY
  lines and the port table disagree on which ports are clock inputs.
- Site, standard or bank differs from the port table, or a direction in the
  table differs from the RTL.
- A line of the LPF cannot be parsed.

Each bad input is named after the fault it must raise, and the self-test
fails unless the check reports that fault for it.

``make pins-pnr`` synthesizes the top level with empty stand-ins for the
four signal-path units of clk_dp (``dc_iq_correct``, ``channelizer``,
``search_engine`` and ``grid_array``, in ``rtl/top/io_only``) and the real
units everywhere else, so every I/O cell of the image is present. It packs
the design, places and routes it, and then checks the PLL corners and the
reference routes in the routed design. nextpnr stops the target with an
error when a clock misses its frequency, and the routed checks then do not
run. The stand-ins must follow the unit instances in ``scanner_top``
whenever the wiring changes.
