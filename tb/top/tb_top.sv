// Scanner testbench wrapper

// The harness drives the clock, ADC, 1PPS and RGMII receive pins, and the
// devices on the SRAM, SPI and flash pins are the models in board_models.
// The other inputs are tied to a quiet board, and every output is passed up
// for the harness to check.
module tb_top #(
  parameter int NUM_RASTERS         = 20,
  parameter int RESET_REQUANT_SHIFT = scanner_consts_pkg::RESET_REQUANT_SHIFT,
  parameter int RESET_ENERGY_SHIFT  = scanner_consts_pkg::RESET_ENERGY_SHIFT,
  parameter int RESET_BURSTS        = scanner_consts_pkg::RESET_BURSTS,
  parameter int RESET_INTERVALS     = scanner_consts_pkg::RESET_INTERVALS,
  parameter int RESET_THRESHOLD     = scanner_consts_pkg::RESET_THRESHOLD,
  parameter int PPS_SECOND_SAMPLES    = 32_000_000,
  parameter int PPS_TOLERANCE_SAMPLES = 3_200
) (
  // driven pins
  input  logic        adc_clk,
  input  logic [13:0] adc_d,
  input  logic        gps_pps,
  input  logic        clk_ref25,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  // ADC control
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  output logic        adc_spi_cs_n,
  output logic        adc_reset,

  // SRAM
  output logic [20:0] sram_a,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  output logic        sram_cke_n,
  output logic        sram_zz,

  // tuner and front end
  output logic        tuner_spi_sclk,
  output logic        tuner_spi_mosi,
  output logic        tuner_spi_cs_n,
  output logic        tuner_reset_n,
  output logic        fe_power_en,
  output logic [3:0]  led,

  // RGMII transmit and PHY management
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  output logic        phy_reset_n,

  // flash and test points
  output logic        flash_cs_n,
  output logic [3:0]  test_point,

  // ADC cycle of datapath sample 0, and the build's raster count
  output logic [31:0] c0,
  output logic [7:0]  rasters,

  // device models: ADC test pattern, SRAM words written, and the taps built in
  output logic        adc_test_pattern,
  output logic [63:0] sram_writes,
  output logic [7:0]  bench_taps
);

  // board side of the bidirectional pins
  wire [35:0] sram_dq;
  wire        mdio;
  wire        flash_d0;
  wire        flash_d1;
  wire        flash_d2;
  wire        flash_d3;

  // device model outputs
  logic adc_spi_miso;
  logic tuner_spi_miso;
  logic tuner_lock;
  logic plant_sample_skip;

  scanner_top #(
    .NUM_RASTERS         (NUM_RASTERS),
    .RESET_REQUANT_SHIFT (RESET_REQUANT_SHIFT),
    .RESET_ENERGY_SHIFT  (RESET_ENERGY_SHIFT),
    .RESET_BURSTS        (RESET_BURSTS),
    .RESET_INTERVALS     (RESET_INTERVALS),
    .RESET_THRESHOLD       (RESET_THRESHOLD),
    .PPS_SECOND_SAMPLES    (PPS_SECOND_SAMPLES),
    .PPS_TOLERANCE_SAMPLES (PPS_TOLERANCE_SAMPLES)
  ) dut (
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

  assign c0      = dut.c0;
  assign rasters = 8'(NUM_RASTERS);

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
    .flash_clock       (dut.spi.config_clock.flash_clock),
    .flash_cs_n        (flash_cs_n),
    .flash_d0          (flash_d0),
    .flash_d1          (flash_d1),
    .flash_d2          (flash_d2),
    .flash_d3          (flash_d3),
    .adc_test_pattern  (adc_test_pattern),
    .sram_writes       (sram_writes),
    .plant_sample_skip (plant_sample_skip)
  );

  // Drop the lock of PLL A for +pll_a_unlock_for_us at +pll_a_unlock_us,
  // with the ADC clock running on.
  initial begin
    real unlock_us, unlocked_us;
    if ($value$plusargs("pll_a_unlock_us=%f", unlock_us)) begin
      if (!$value$plusargs("pll_a_unlock_for_us=%f", unlocked_us)) unlocked_us = 10.0;
      /* verilator lint_off ZERODLY */
      #(unlock_us * 1us);
      /* verilator lint_on ZERODLY */
      $display("[tb] %0.1f us  PLL A loses lock for %0.1f us", $realtime / 1us, unlocked_us);
      dut.pll_a.drop_lock(unlocked_us);
    end
  end

  // Give PLL B a first lock time of its own (+pll_b_lock_us). The call waits
  // 1 ns so that it follows the model's own reading of +pll_lock_us, and
  // the first window opens only at the second clk_ref edge.
  initial begin
    real lock_us;
    if ($value$plusargs("pll_b_lock_us=%f", lock_us)) begin
      /* verilator lint_off ZERODLY */
      #1ns;
      /* verilator lint_on ZERODLY */
      dut.pll_b.set_lock_us(lock_us);
    end
  end

  // Drop the lock of PLL B for +pll_b_unlock_for_us at +pll_b_unlock_us,
  // with clk_ref running on.
  initial begin
    real unlock_us, unlocked_us;
    if ($value$plusargs("pll_b_unlock_us=%f", unlock_us)) begin
      if (!$value$plusargs("pll_b_unlock_for_us=%f", unlocked_us)) unlocked_us = 10.0;
      /* verilator lint_off ZERODLY */
      #(unlock_us * 1us);
      /* verilator lint_on ZERODLY */
      $display("[tb] %0.1f us  PLL B loses lock for %0.1f us", $realtime / 1us, unlocked_us);
      dut.pll_b.drop_lock(unlocked_us);
    end
  end

  // taps: bit 0 ADC samples, bit 1 SPI frames, bit 2 deskew codes
`ifdef __ICARUS__
  assign bench_taps = 8'b0000_0000;
`else
  assign bench_taps = 8'b0000_0111;
`endif

`ifdef VERILATOR
  // Pass every final grid cell on the tap to the harness. A tap slice per
  // raster is {valid, interval[15:0], sequence[1:0], timing[10:0],
  // value[17:0]} with raster 0 in the least significant bits.
  localparam int TAP_BITS = 48;

  import "DPI-C" function void tb_grid_cell(
    input int raster,
    input int interval,
    input int sequence_index,
    input int timing,
    input int value
  );

  // Count the PLL A outputs in every ADC cycle once the PLL is locked, so
  // the harness can check the locked ratios of 3 (clk_dp) and 2 (clk_sram).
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

  // Report the last raster's first accumulator update after every datapath
  // reset, which ends the restart that the harness times.
  import "DPI-C" function void tb_last_raster_update();

  bit last_raster_seen;

  initial last_raster_seen = 1'b0;

  always @(posedge dut.clk_dp or posedge dut.rst_dp) begin
    if (dut.rst_dp) begin
      last_raster_seen <= 1'b0;
    end else if (!last_raster_seen && dut.bcast.kind == scanner_pkg::BCAST_UPDATE &&
                 int'(dut.bcast.raster) == NUM_RASTERS - 1) begin
      last_raster_seen <= 1'b1;
      tb_last_raster_update();
    end
  end

  // Pass the ADC cycle of every sample that enters clk_dp, so the harness can
  // see a sample dropped or repeated. The planted fault hides one sample.
  import "DPI-C" function void tb_adc_sample(input int cycle, input int first);

  bit sample_hidden;
  bit sample_first;

  initial begin
    sample_hidden = 1'b0;
    sample_first  = 1'b1;
  end

  always @(posedge dut.clk_dp) begin
    if (dut.capture.rst_dp) begin
      sample_first <= 1'b1;
    end else if (dut.capture.dp_valid) begin
      sample_first <= 1'b0;
      if (plant_sample_skip && !sample_hidden && !sample_first) sample_hidden <= 1'b1;
      else tb_adc_sample(int'(dut.capture.dp_word[31:0]), int'(sample_first));
    end
  end

  // Pass the codes of every training as they are written back.
  import "DPI-C" function void tb_deskew_code(input int lane, input int code);

  always @(posedge dut.clk_ref)
    if (dut.deskew_write)
      for (int lane = 0; lane < 14; lane++) tb_deskew_code(lane, int'(dut.deskew_trained[lane]));

  // Watch the resets of single domains for the harness. Domains are 0 the
  // transmit frame pipeline, 1 the receive frame pipeline, 2 clk_rx
  // (power-up and PHY reset) and 3 the datapath hold in clk_ref. Each edge
  // is passed with the clock cycles that the reset lasted.
  import "DPI-C" function void tb_reset_edge(input int domain, input int asserted, input int cycles);
  import "DPI-C" function void tb_reset_request(input int domain, input int busy);
  import "DPI-C" function void tb_port_in_reset(input int domain, input int ports);
  import "DPI-C" function void tb_first_cycle(input int domain, input int offered, input int taken);
  import "DPI-C" function void tb_answer_handed();
  import "DPI-C" function void tb_first_taken(input int taken, input int cycles);
  import "DPI-C" function void tb_register_request(input int slave, input int held);
  import "DPI-C" function void tb_register_answer(input int slave, input int status, input int held_at_request,
                                                  input int held_now);

  bit tx_reset_seen, rx_reset_seen, rx_domain_seen, hold_seen, tx_after;
  bit plant_ports, plant_fifo;
  int tx_reset_cycles, rx_reset_cycles, rx_domain_cycles, hold_cycles, tx_since;
  bit [7:0] held_at_request;

  initial begin
    tx_reset_seen    = 1'b0;
    rx_reset_seen    = 1'b0;
    rx_domain_seen   = 1'b1;
    hold_seen        = 1'b1;
    tx_after         = 1'b0;
    tx_reset_cycles  = 0;
    rx_reset_cycles  = 0;
    rx_domain_cycles = 0;
    hold_cycles      = 0;
    tx_since         = -1;
    held_at_request  = '0;
  end

  // The planted faults reset_ports and reset_fifo turn the port rules
  // around, so that a closed port counts as a fault.
  initial begin
    string plant;
    if (!$value$plusargs("plant=%s", plant)) plant = "none";
    plant_ports = plant == "reset_ports";
    plant_fifo  = plant == "reset_fifo";
  end

  // transmit side: echo and stream ports stay closed in the reset, and the
  // ports that offer a byte in the first cycle after it are passed on
  logic [5:0] tx_offered, tx_taken;

  assign tx_offered = {dut.ethernet.snap_valid, dut.ethernet.grid_valid, dut.ethernet.live_valid,
                       dut.ethernet.echo_valid, dut.ethernet.answer_valid, dut.ethernet.status_valid};
  assign tx_taken   = tx_offered & {dut.ethernet.snap_ready, dut.ethernet.grid_ready, dut.ethernet.live_ready,
                                    dut.ethernet.echo_ready, dut.ethernet.answer_ready, dut.ethernet.status_ready};

  always @(posedge dut.clk_eth) begin
    if (dut.ethernet.tx_pipeline_reset) tb_reset_request(0, 0);
    if (dut.ethernet.answer_valid && dut.ethernet.answer_ready && dut.ethernet.answer_last) tb_answer_handed();
    if (dut.ethernet.pipeline_reset) begin
      if (!tx_reset_seen) tb_reset_edge(0, 1, 0);
      tx_reset_cycles <= tx_reset_seen ? tx_reset_cycles + 1 : 1;
      if (({dut.ethernet.snap_ready, dut.ethernet.grid_ready, dut.ethernet.live_ready, dut.ethernet.echo_ready} != 0)
          != plant_ports)
        tb_port_in_reset(0, int'({dut.ethernet.snap_ready, dut.ethernet.grid_ready, dut.ethernet.live_ready,
                                  dut.ethernet.echo_ready}));
    end else if (tx_reset_seen) begin
      tb_reset_edge(0, 0, tx_reset_cycles);
    end
    if (tx_after) tb_first_cycle(0, int'(tx_offered), int'(tx_taken));

    // count the cycles until a port that waited through the reset takes a byte
    if (tx_after) tx_since <= tx_taken != 0 || tx_offered == 0 ? -1 : 1;
    else if (tx_since >= 0) tx_since <= tx_taken != 0 ? -1 : tx_since + 1;
    if (tx_taken != 0 && (tx_after || tx_since >= 0)) tb_first_taken(int'(tx_taken), tx_after ? 0 : tx_since);
    tx_after      <= tx_reset_seen && !dut.ethernet.pipeline_reset;
    tx_reset_seen <= dut.ethernet.pipeline_reset;
  end

  // receive side: no byte enters the frame FIFO while its writer is in reset
  always @(posedge dut.clk_rx) begin
    if (dut.receive.pipeline_request) tb_reset_request(1, int'(!dut.receive.mac_idle));
    if (dut.receive.rst_pipeline && (dut.receive.byte_valid != plant_fifo)) tb_port_in_reset(1, 1);
    if (dut.receive.pipeline_reset) begin
      if (!rx_reset_seen) tb_reset_edge(1, 1, 0);
      rx_reset_cycles <= rx_reset_seen ? rx_reset_cycles + 1 : 1;
    end else if (rx_reset_seen) begin
      tb_reset_edge(1, 0, rx_reset_cycles);
    end
    rx_reset_seen <= dut.receive.pipeline_reset;
    if (dut.rst_rx) begin
      if (!rx_domain_seen) tb_reset_edge(2, 1, 0);
      rx_domain_cycles <= rx_domain_seen ? rx_domain_cycles + 1 : 1;
    end else if (rx_domain_seen) begin
      tb_reset_edge(2, 0, rx_domain_cycles);
    end
    rx_domain_seen <= dut.rst_rx;
  end

  // datapath hold, and the answers of the clk_adc and clk_sram register
  // slaves, which must say DOMAIN_IN_RESET exactly while the hold is set
  always @(posedge dut.clk_ref) begin
    if (dut.datapath_hold) begin
      if (!hold_seen) tb_reset_edge(3, 1, 0);
      hold_cycles <= hold_seen ? hold_cycles + 1 : 1;
    end else if (hold_seen) begin
      tb_reset_edge(3, 0, hold_cycles);
    end
    hold_seen <= dut.datapath_hold;
    for (int s = int'(register_map_pkg::SLAVE_DESKEW); s <= int'(register_map_pkg::SLAVE_SNAPSHOT); s++) begin
      bit held;
      held = dut.slave_request_valid[s] ? dut.datapath_hold : held_at_request[s];
      if (dut.slave_request_valid[s]) begin
        held_at_request[s] <= dut.datapath_hold;
        tb_register_request(s, int'(dut.datapath_hold));
      end
      if (dut.slave_answer_valid[s])
        tb_register_answer(s, int'(dut.slave_answer_status[s]), int'(held), int'(dut.datapath_hold));
    end
  end

  // Watch the command engine's reset at its port against the lock of PLL B.
  // Events are 0 the first lock, 1 the engine released, 2 the engine in
  // reset again after its release, 3 the end of the clk_ref power-up reset.
  import "DPI-C" function void tb_engine_reset(input int event_kind, input int locked);

  bit pll_b_seen, engine_released;

  initial begin
    pll_b_seen      = 1'b0;
    engine_released = 1'b0;
  end

  always @(negedge dut.rst_ref) tb_engine_reset(3, int'(dut.pll_b.LOCK));

  always @(posedge dut.pll_b.LOCK)
    if (!pll_b_seen) begin
      pll_b_seen <= 1'b1;
      tb_engine_reset(0, 1);
    end

  always @(posedge dut.clk_eth) begin
    if (!dut.commands.rst_eth && !engine_released) begin
      engine_released <= 1'b1;
      tb_engine_reset(1, int'(pll_b_seen));
    end
    if (dut.commands.rst_eth && engine_released) tb_engine_reset(2, int'(dut.pll_b.LOCK));
  end

  // clk_eth reset (domain 4) as eth_tx takes it: its length, no source
  // port taking a byte while it is held, and the engine's answers to the
  // clk_eth counters. The engine samples eth_in_reset in the cycle that
  // executes the operation, and its answer word is written two edges later.
  // Operation words written while the engine takes a request are skipped.
  import "DPI-C" function void tb_eth_register(input int address, input int status, input int held,
                                               input int cycles);

  bit eth_reset_seen;
  int eth_reset_cycles;
  bit [1:0] engine_held;
  int engine_free [2];
  int eth_free;
  bit engine_taking;

  initial begin
    eth_reset_seen   = 1'b1;
    eth_reset_cycles = 0;
    engine_held      = 2'b11;
    engine_free      = '{-1, -1};
    eth_free         = -1;
    engine_taking    = 1'b1;
  end

  always @(posedge dut.clk_eth) begin
    if (dut.ethernet.rst_eth) begin
      if (!eth_reset_seen) tb_reset_edge(4, 1, 0);
      eth_reset_cycles <= eth_reset_seen ? eth_reset_cycles + 1 : 1;
      if (tx_taken != 0) tb_port_in_reset(4, int'(tx_taken));
    end else if (eth_reset_seen) begin
      tb_reset_edge(4, 0, eth_reset_cycles);
    end
    eth_reset_seen <= dut.ethernet.rst_eth;

    // count the cycles since the engine saw the clk_eth reset end
    eth_free       <= dut.commands.eth_in_reset ? -1 : eth_free + 1;
    engine_held    <= {engine_held[0], dut.commands.eth_in_reset};
    engine_free[1] <= engine_free[0];
    engine_free[0] <= dut.commands.eth_in_reset ? -1 : eth_free + 1;
    engine_taking  <= dut.commands.command_ready;
    if (dut.commands.op_write && !engine_taking && !dut.commands.op_write_data[51] &&
        dut.commands.op_write_data[47:32] inside {16'h0072, 16'h0073, 16'h0074, 16'h0076})
      tb_eth_register(int'(dut.commands.op_write_data[47:32]), int'(dut.commands.op_write_data[50:48]),
                      int'(engine_held[1]), engine_free[1]);
  end

  // Count the dwell status words that the status buffer takes from
  // dwell_control, twelve to a packet. A write strobe that the buffer's
  // reset refuses, as at the first clk_ref edge after power-up, is no word.
  import "DPI-C" function void tb_status_word();

  always @(posedge dut.clk_ref)
    if (dut.dwells.output_side.write && !dut.dwells.output_side.full) tb_status_word();

  // Pass the record buffer's handshake on a record's last word, which
  // commits the report for dwell_control. It is due while the next clk_dp
  // edge will take the word, and taken while the latest edge took it, so the
  // harness can stop the ADC clock on that edge and see that it did.
  import "DPI-C" function void tb_record_commit(input int due, input int taken);

  logic commit_due;
  bit   commit_taken;

  assign commit_due = dut.ethernet.buffer.record_valid && dut.ethernet.buffer.record_ready &&
                      dut.ethernet.buffer.record_last;

  initial commit_taken = 1'b0;

  always @(posedge dut.clk_dp) commit_taken <= commit_due;

  always @(commit_due or commit_taken) tb_record_commit(int'(commit_due), int'(commit_taken));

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
`endif

endmodule
