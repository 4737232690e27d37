// I/O budget test circuit
module io_budget_top (
  input  logic       adc_clk,
  input  logic [1:0] adc_d,
  input  logic       clk_ref25,
  output logic [1:0] rgmii_txd,
  output logic [1:0] sram_a,
  inout  wire  [1:0] sram_dq,
  output logic       sram_zz,
  input  logic       gps_pps,
  output logic       tuner_spi_mosi,
  input  logic       tuner_spi_miso
);

  // ADC lanes into IDDRX1F cells
  logic [1:0] rise_bits, fall_bits;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    IDDRX1F capture (
      .D    (adc_d[lane]),
      .SCLK (adc_clk),
      .RST  (1'b0),
      .Q0   (rise_bits[lane]),
      .Q1   (fall_bits[lane])
    );
  end

  // fold the samples into the reference domain
  logic [1:0] rise_held, fall_held, adc_held;
  logic [1:0] data_rise, data_fall;

  always_ff @(posedge adc_clk) begin
    rise_held <= rise_bits;
    fall_held <= fall_bits;
    adc_held  <= rise_held ^ fall_held;
  end

  always_ff @(posedge clk_ref25) begin
    data_rise <= adc_held;
    data_fall <= ~adc_held;
  end

  // DDR outputs
  for (genvar i = 0; i < 2; i++) begin : g_data
    ODDRX1F data_cell (
      .D0   (data_rise[i]),
      .D1   (data_fall[i]),
      .SCLK (clk_ref25),
      .RST  (1'b0),
      .Q    (rgmii_txd[i])
    );
  end

  // address from output registers
  (* syn_useioff *) logic [1:0] address_out;
  logic [1:0] count;

  always_ff @(posedge clk_ref25) begin
    count       <= count + 2'd1;
    address_out <= count;
  end

  assign sram_a  = address_out;
  assign sram_zz = 1'b0;

  // data pins with output, tristate and input registers
  (* syn_useioff *) logic [1:0] data_out;
  (* syn_useioff *) logic [1:0] data_in;
  logic [1:0] pad_in;
  logic [1:0] read_back;

  always_ff @(posedge clk_ref25) begin
    data_out  <= count ^ adc_held;
    read_back <= data_in;
  end

  always_ff @(negedge clk_ref25)
    data_in <= pad_in;

  for (genvar b = 0; b < 2; b++) begin : g_pad
    (* syn_useioff *) logic data_off;

    initial data_off = 1'b1;

    (* keep *)
    always_ff @(posedge clk_ref25)
      data_off <= !count[1];

    BB pad (
      .I (data_out[b]),
      .T (data_off),
      .O (pad_in[b]),
      .B (sram_dq[b])
    );
  end

  // pulse input and serial output from fabric flip-flops
  logic pps_meta, pps_seen;

  always_ff @(posedge clk_ref25) begin
    pps_meta       <= gps_pps;
    pps_seen       <= pps_meta;
    tuner_spi_mosi <= pps_seen ^ (^read_back);
  end

endmodule

(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
