// Netlist testbench wrapper

// Same pins, board models and callbacks as the RTL wrapper, so the same
// harness and model check apply. The netlist has no parameters, and the
// watched nets are read by name from the flattened scanner_top, where
// synthesis kept them. The netlist keeps no sample tap and no deskew write,
// so bench_taps tells the harness that those checks cannot run here.

module tb_top #(
  parameter int NUM_RASTERS = 20
) (
  input  logic        adc_clk,
  input  logic [13:0] adc_d,
  input  logic        gps_pps,
  input  logic        clk_ref25,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  output logic        adc_spi_cs_n,
  output logic        adc_reset,
  output logic [20:0] sram_a,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  output logic        sram_cke_n,
  output logic        sram_zz,
  output logic        tuner_spi_sclk,
  output logic        tuner_spi_mosi,
  output logic        tuner_spi_cs_n,
  output logic        tuner_reset_n,
  output logic        fe_power_en,
  output logic [3:0]  led,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  output logic        phy_reset_n,
  output logic        flash_cs_n,
  output logic [3:0]  test_point,
  output logic [31:0] c0,
  output logic [7:0]  rasters,
  output logic        adc_test_pattern,
  output logic [63:0] sram_writes,
  output logic [7:0]  bench_taps
);

  localparam int TAP_BITS = 48;

  wire [35:0] sram_dq;
  wire        mdio;
  wire        flash_d0;
  wire        flash_d1;
  wire        flash_d2;
  wire        flash_d3;

  logic adc_spi_miso;
  logic tuner_spi_miso;
  logic tuner_lock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic plant_sample_skip;
  /* verilator lint_on UNUSEDSIGNAL */

  scanner_top dut (
    .adc_clk        (adc_clk),
    .adc_d          (adc_d),
    .adc_spi_sclk   (adc_spi_sclk),
    .adc_spi_mosi   (adc_spi_mosi),
    .adc_spi_cs_n   (adc_spi_cs_n),
    .adc_spi_miso   (adc_spi_miso),
    .adc_reset      (adc_reset),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_clk       (sram_clk),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_oe_n      (sram_oe_n),
    .sram_adv_ld    (sram_adv_ld),
    .sram_bw_n      (sram_bw_n),
    .sram_cke_n     (sram_cke_n),
    .sram_zz        (sram_zz),
    .tuner_spi_sclk (tuner_spi_sclk),
    .tuner_spi_mosi (tuner_spi_mosi),
    .tuner_spi_cs_n (tuner_spi_cs_n),
    .tuner_spi_miso (tuner_spi_miso),
    .tuner_lock     (tuner_lock),
    .tuner_reset_n  (tuner_reset_n),
    .fe_power_en    (fe_power_en),
    .fe_power_good  (1'b1),
    .gps_pps        (gps_pps),
    .led            (led),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .mdc            (mdc),
    .mdio           (mdio),
    .phy_reset_n    (phy_reset_n),
    .phy_int_n      (1'b1),
    .clk_ref25      (clk_ref25),
    .flash_cs_n     (flash_cs_n),
    .flash_d0       (flash_d0),
    .flash_d1       (flash_d1),
    .flash_d2       (flash_d2),
    .flash_d3       (flash_d3),
    .test_point     (test_point)
  );

  assign c0         = dut.c0;
  assign rasters    = 8'(NUM_RASTERS);
  assign bench_taps = 8'b0000_0010;

  board_models board (
    .sram_clk          (sram_clk),
    .sram_a            (sram_a),
    .sram_dq           (sram_dq),
    .sram_ce_n         (sram_ce_n),
    .sram_we_n         (sram_we_n),
    .sram_oe_n         (sram_oe_n),
    .sram_adv_ld       (sram_adv_ld),
    .sram_bw_n         (sram_bw_n),
    .sram_cke_n        (sram_cke_n),
    .sram_zz           (sram_zz),
    .adc_spi_sclk      (adc_spi_sclk),
    .adc_spi_mosi      (adc_spi_mosi),
    .adc_spi_cs_n      (adc_spi_cs_n),
    .adc_spi_miso      (adc_spi_miso),
    .tuner_spi_sclk    (tuner_spi_sclk),
    .tuner_spi_mosi    (tuner_spi_mosi),
    .tuner_spi_cs_n    (tuner_spi_cs_n),
    .tuner_spi_miso    (tuner_spi_miso),
    .tuner_lock        (tuner_lock),
    .flash_clock       (dut.\spi.config_clock .flash_clock),
    .flash_cs_n        (flash_cs_n),
    .flash_d0          (flash_d0),
    .flash_d1          (flash_d1),
    .flash_d2          (flash_d2),
    .flash_d3          (flash_d3),
    .adc_test_pattern  (adc_test_pattern),
    .sram_writes       (sram_writes),
    .plant_sample_skip (plant_sample_skip)
  );

  // Pass every final grid cell on the tap to the harness, sliced as in the
  // RTL wrapper.
  import "DPI-C" function void tb_grid_cell(
    input int raster,
    input int interval,
    input int sequence_index,
    input int timing,
    input int value
  );
  import "DPI-C" function void tb_clock_ratio(input int dp_edges, input int sram_edges);

  int dp_count;
  int sram_count;
  int dp_seen;
  int sram_seen;

  initial begin
    dp_count   = 0;
    sram_count = 0;
    dp_seen    = 0;
    sram_seen  = 0;
  end

  always @(posedge dut.clk_dp) dp_count <= dp_count + 1;
  always @(posedge dut.clk_sram) sram_count <= sram_count + 1;

  always @(posedge adc_clk) begin
    if (dut.pll_a_locked) tb_clock_ratio(dp_count - dp_seen, sram_count - sram_seen);
    dp_seen   <= dp_count;
    sram_seen <= sram_count;
  end

  // Watch the command engine's reset against the lock of PLL B, with the
  // events of the RTL wrapper. The netlist keeps the engine's reset as
  // rst_engine and the lock as pll_b_locked.
  import "DPI-C" function void tb_engine_reset(input int event_kind, input int locked);

  bit pll_b_seen, engine_released;

  initial begin
    pll_b_seen      = 1'b0;
    engine_released = 1'b0;
  end

  always @(negedge dut.rst_ref) tb_engine_reset(3, int'(dut.pll_b_locked));

  always @(posedge dut.pll_b_locked)
    if (!pll_b_seen) begin
      pll_b_seen <= 1'b1;
      tb_engine_reset(0, 1);
    end

  always @(posedge dut.clk_eth) begin
    if (!dut.rst_engine && !engine_released) begin
      engine_released <= 1'b1;
      tb_engine_reset(1, int'(pll_b_seen));
    end
    if (dut.rst_engine && engine_released) tb_engine_reset(2, int'(dut.pll_b_locked));
  end

  // count the status words the status buffer takes
  import "DPI-C" function void tb_status_word();

  always @(posedge dut.clk_ref)
    if (dut.\dwells.output_side.write  && !dut.\dwells.output_side.full ) tb_status_word();

  always @(posedge dut.clk_dp) begin
    for (int r = 0; r < NUM_RASTERS; r++) begin
      if (dut.grid_tap[TAP_BITS*r + 47]) begin
        tb_grid_cell(r,
                     int'(dut.grid_tap[TAP_BITS*r + 31 +: 16]),
                     int'(dut.grid_tap[TAP_BITS*r + 29 +: 2]),
                     int'(dut.grid_tap[TAP_BITS*r + 18 +: 11]),
                     int'(dut.grid_tap[TAP_BITS*r +: 18]));
      end
    end
  end

endmodule
