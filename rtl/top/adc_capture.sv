// ADC capture
module adc_capture
  import scanner_pkg::*;
  import command_pkg::*;
#(
  parameter int CHECK_CYCLES  = 128,
  parameter int SETTLE_CYCLES = 8
) (
  input  logic                  clk_adc,
  input  logic                  rst_adc,
  input  logic [13:0]           adc_d,
  input  logic                  gps_pps,
  input  logic                  clock_lost,

  input  logic                  clk_dp,
  input  logic                  rst_dp,
  output logic                  sample_valid,
  // a second register of sample_valid for the dwell datapath, which lies
  // far from the other loads (synthesis keeps it apart)
  output logic                  dwell_sample_valid,
  output adc_sample_t           sample,
  output logic                  sample_gap,
  output logic [31:0]           c0 /*verilator public_flat_rd*/,

  // deskew registers, SPI requests and codes in clk_ref
  input  logic                  clk_ref,
  input  logic                  rst_ref,
  input  logic                  datapath_hold,
  input  logic                  reg_request_valid,
  input  bus_kind_t             reg_request_kind,
  input  logic [15:0]           reg_request_address,
  input  logic [31:0]           reg_request_data,
  output logic                  reg_answer_valid,
  output op_status_t            reg_answer_status,
  output logic [31:0]           reg_answer_data,
  input  logic                  adc_ready,
  output logic                  adc_word_request,
  output logic [23:0]           adc_word,
  input  logic                  adc_word_done,
  input  logic [LANES-1:0][6:0] deskew_codes,
  output logic                  deskew_write,
  output logic [LANES-1:0][6:0] deskew_trained
);

  // delay and capture each lane
  logic [13:0] rise_bits, fall_bits;
  logic [13:0] delay_loadn, delay_move;
  logic        capture_enable;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar lane = 0; lane < 14; lane++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (adc_d[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (1'b0),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX1F capture (
      .D    (delayed),
      .SCLK (clk_adc),
      .RST  (1'b0),
      .Q0   (rise_bits[lane]),
      .Q1   (fall_bits[lane])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // train and load the delay codes
  deskew_training #(
    .CHECK_CYCLES  (CHECK_CYCLES),
    .SETTLE_CYCLES (SETTLE_CYCLES)
  ) deskew (
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .datapath_hold       (datapath_hold),
    .reg_request_valid   (reg_request_valid),
    .reg_request_kind    (reg_request_kind),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data),
    .reg_answer_valid    (reg_answer_valid),
    .reg_answer_status   (reg_answer_status),
    .reg_answer_data     (reg_answer_data),
    .adc_ready           (adc_ready),
    .adc_word_request    (adc_word_request),
    .adc_word            (adc_word),
    .adc_word_done       (adc_word_done),
    .deskew_codes        (deskew_codes),
    .deskew_write        (deskew_write),
    .deskew_trained      (deskew_trained),
    .clk_adc             (clk_adc),
    .rst_adc             (rst_adc),
    .rise_bits           (rise_bits),
    .fall_bits           (fall_bits),
    .delay_loadn         (delay_loadn),
    .delay_move          (delay_move),
    .capture_enable      (capture_enable)
  );

  // Restart the cycle count when the clock comes back. clock_lost has been
  // high and steady for at least 2 us when the first edge returns, so its two
  // unreset flops see it rise at a fixed edge (edge 2, counting the first
  // returning edge as edge 0) and the count is exact in ADC cycles.
  logic lost_sync, lost_seen;

  sync_bits #(.WIDTH(1)) sync_lost (
    .clk (clk_adc),
    .rst (1'b0),
    .d   (clock_lost),
    .q   (lost_sync)
  );

  initial lost_seen = 1'b0;

  always_ff @(posedge clk_adc)
    lost_seen <= lost_sync;

  // Number the pair that the IDDRX1F cells present. A cell delivers the bits
  // of rising edge k and the falling edge after it just after edge k + 1, so
  // after edge j the count is j - 1, and it is loaded with 1 at edge 2.
  logic [31:0] cycle;

  initial cycle = '0;

  always_ff @(posedge clk_adc)
    if (lost_sync && !lost_seen) cycle <= 32'd1;
    else                         cycle <= cycle + 1'b1;

  // Synchronize 1PPS with unreset flops. After edge j the edge detector
  // compares the pin at edges j - 1 and j - 2, the same cycle as the pair.
  logic pps_sync, pps_seen, pps_edge;

  sync_bits #(.WIDTH(1)) sync_pps (
    .clk (clk_adc),
    .rst (1'b0),
    .d   (gps_pps),
    .q   (pps_sync)
  );

  initial pps_seen = 1'b0;

  always_ff @(posedge clk_adc)
    pps_seen <= pps_sync;

  assign pps_edge = pps_sync && !pps_seen;

  // register one sample word
  localparam int WORD_BITS = 14 + 14 + 1 + 32;

  logic [WORD_BITS-1:0] sample_word;

  always_ff @(posedge clk_adc)
    sample_word <= {rise_bits, fall_bits, pps_edge, cycle};

  // mark the first word written after cycles without a write
  logic skipped;

  initial skipped = 1'b1;

  always_ff @(posedge clk_adc)
    skipped <= !capture_enable;

  // Write every cycle in which no code load or training runs. The FIFO
  // refuses writes while either side is in reset and never fills, because
  // clk_dp reads three times faster.
  logic [WORD_BITS:0] dp_word;
  logic               dp_valid;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .DATA_BITS (WORD_BITS + 1),
    .ADDR_BITS (4),
    .FWFT      (1'b1)
  ) sample_fifo (
    .wr_clk         (clk_adc),
    .wr_rst         (rst_adc),
    .wr_en          (capture_enable),
    .wr_data        ({skipped, sample_word}),
    .wr_full        (),
    .wr_almost_full (),
    .wr_count       (),
    .rd_clk         (clk_dp),
    .rd_rst         (rst_dp),
    .rd_en          (1'b1),
    .rd_data        (dp_word),
    .rd_valid       (dp_valid),
    .rd_count       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // present the sample in clk_dp
  logic c0_taken;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      sample_valid       <= 1'b0;
      dwell_sample_valid <= 1'b0;
    end else begin
      sample_valid       <= dp_valid;
      dwell_sample_valid <= dp_valid;
    end
  end

  always_ff @(posedge clk_dp)
    if (dp_valid) {sample_gap, sample} <= dp_word[WORD_BITS:32];

  // keep the cycle of datapath sample 0
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      c0_taken <= 1'b0;
      c0       <= '0;
    end else if (dp_valid && !c0_taken) begin
      c0_taken <= 1'b1;
      c0       <= dp_word[31:0];
    end
  end

endmodule
