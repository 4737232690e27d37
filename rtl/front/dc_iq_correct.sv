// DC and I/Q correction
module dc_iq_correct
  import scanner_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,
  input  adc_sample_t        sample,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic signed [15:0] c,
  input  logic signed [15:0] d,
  input  logic               dc_enable,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_pps
);

  localparam int DC_SHIFT = scanner_consts_pkg::DC_SHIFT;

  // widen and remove the DC estimate
  logic signed [31:0] acc_i, acc_q;
  logic signed [15:0] x16_i, x16_q;
  logic signed [16:0] dc_free_i, dc_free_q;
  logic signed [16:0] y_i, y_q;
  logic               y_valid, y_pps;
  logic signed [16:0] dc_i, dc_q;

  assign x16_i     = {sample.i, 2'b00};
  assign x16_q     = {sample.q, 2'b00};
  assign dc_i      = dc_enable ? 17'(acc_i >>> DC_SHIFT) : 17'sd0;
  assign dc_q      = dc_enable ? 17'(acc_q >>> DC_SHIFT) : 17'sd0;
  assign dc_free_i = 17'(x16_i) - dc_i;
  assign dc_free_q = 17'(x16_q) - dc_q;

  // With the DC removal off the estimate is held at zero, so it restarts
  // from zero when a later dwell turns it on.
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_i   <= '0;
      acc_q   <= '0;
      y_valid <= 1'b0;
    end else begin
      y_valid <= sample_valid;
      if (sample_valid && !dc_enable) begin
        acc_i <= '0;
        acc_q <= '0;
      end else if (sample_valid) begin
        acc_i <= acc_i + 32'(dc_free_i);
        acc_q <= acc_q + 32'(dc_free_q);
      end
    end
  end

  // The matrix travels with its sample, so a change between two samples
  // applies from the second one exactly.
  logic signed [15:0] y_a, y_b, y_c, y_d;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      y_i   <= dc_free_i;
      y_q   <= dc_free_q;
      y_pps <= sample.pps;
      y_a   <= a;
      y_b   <= b;
      y_c   <= c;
      y_d   <= d;
    end
  end

  // form the four products in the multipliers' own registers, two clocks
  // after their operands
  logic               op_valid, op_pps;
  logic signed [32:0] prod_ai, prod_bq, prod_ci, prod_dq;
  logic               prod_valid, prod_pps;

  multiplier #(.A_BITS(17), .B_BITS(16)) mult_ai (.clk, .a(y_i), .b(y_a), .product(prod_ai));
  multiplier #(.A_BITS(17), .B_BITS(16)) mult_bq (.clk, .a(y_q), .b(y_b), .product(prod_bq));
  multiplier #(.A_BITS(17), .B_BITS(16)) mult_ci (.clk, .a(y_i), .b(y_c), .product(prod_ci));
  multiplier #(.A_BITS(17), .B_BITS(16)) mult_dq (.clk, .a(y_q), .b(y_d), .product(prod_dq));

  always_ff @(posedge clk) begin
    op_pps   <= y_pps;
    prod_pps <= op_pps;
  end

  // carry the products away from the multipliers
  logic signed [32:0] held_ai, held_bq, held_ci, held_dq;
  logic               held_valid, held_pps;

  always_ff @(posedge clk) begin
    held_ai  <= prod_ai;
    held_bq  <= prod_bq;
    held_ci  <= prod_ci;
    held_dq  <= prod_dq;
    held_pps <= prod_pps;
  end

  // add the pairs with the rounding constant
  logic signed [33:0] sum_i, sum_q;
  logic               sum_valid, sum_pps;

  always_ff @(posedge clk) begin
    sum_i   <= 34'(held_ai) + 34'(held_bq) + 34'sd8192;
    sum_q   <= 34'(held_ci) + 34'(held_dq) + 34'sd8192;
    sum_pps <= held_pps;
  end

  // scale back from Q14 and saturate
  function automatic logic signed [15:0] sat_q14(input logic signed [33:0] value);
    logic signed [19:0] scaled;
    scaled = 20'(value >>> 14);
    if (scaled > 20'sd32767)
      return 16'sh7fff;
    else if (scaled < -20'sd32768)
      return 16'sh8000;
    else
      return scaled[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i   <= sat_q14(sum_i);
    out_q   <= sat_q14(sum_q);
    out_pps <= sum_pps;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid   <= 1'b0;
      prod_valid <= 1'b0;
      held_valid <= 1'b0;
      sum_valid  <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      op_valid   <= y_valid;
      prod_valid <= op_valid;
      held_valid <= prod_valid;
      sum_valid  <= held_valid;
      out_valid  <= sum_valid;
    end
  end

endmodule
