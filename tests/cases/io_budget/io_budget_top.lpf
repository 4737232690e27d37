# I/O budget test circuit, sites of the scanner pin plan

# clocks
FREQUENCY PORT "adc_clk" 32 MHZ;
FREQUENCY PORT "clk_ref25" 25 MHZ;

# ADC lanes, bank 6
LOCATE COMP "adc_clk" SITE "H3";
LOCATE COMP "adc_d[0]" SITE "K2";
LOCATE COMP "adc_d[1]" SITE "K3";
IOBUF PORT "adc_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# SRAM, bank 0
LOCATE COMP "sram_a[0]" SITE "B4";
LOCATE COMP "sram_a[1]" SITE "A4";
LOCATE COMP "sram_zz" SITE "D11";
LOCATE COMP "sram_dq[0]" SITE "D13";
LOCATE COMP "sram_dq[1]" SITE "D14";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_zz" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# tuner and 1PPS, bank 2
LOCATE COMP "tuner_spi_mosi" SITE "D24";
LOCATE COMP "tuner_spi_miso" SITE "B24";
LOCATE COMP "gps_pps" SITE "F25";
IOBUF PORT "tuner_spi_mosi" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "tuner_spi_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "gps_pps" IO_TYPE=LVCMOS33;

# RGMII and reference clock, bank 3
LOCATE COMP "clk_ref25" SITE "H24";
LOCATE COMP "rgmii_txd[0]" SITE "K26";
LOCATE COMP "rgmii_txd[1]" SITE "L26";
IOBUF PORT "clk_ref25" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
