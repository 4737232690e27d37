// Radix-2 DIF FFT stage
module fft_stage #(
  parameter int STAGE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [4:0]         in_pos,
  input  logic signed [16:0] in_i,
  input  logic signed [16:0] in_q,
  output logic               out_valid,
  output logic [4:0]         out_pos,
  output logic signed [16:0] out_i,
  output logic signed [16:0] out_q
);

  localparam int SPAN      = 16 >> STAGE;
  localparam int SPAN_BITS = 4 - STAGE;

  // Only stages 0 to 2 meet twiddles other than W[0] and W[8]
  localparam bit MULTIPLY = STAGE < 3;

  function automatic logic signed [15:0] twiddle_cos(input int p);
    return scanner_consts_pkg::TWIDDLE_COS[16*p +: 16];
  endfunction

  function automatic logic signed [15:0] twiddle_sin(input int p);
    return scanner_consts_pkg::TWIDDLE_SIN[16*p +: 16];
  endfunction

  function automatic logic signed [16:0] sat17(input logic signed [19:0] value);
    if (value > 20'sd65535)
      return 17'sh0ffff;
    else if (value < -20'sd65536)
      return 17'sh10000;
    else
      return value[16:0];
  endfunction

  // delay line of SPAN words, fed with the first half of a block and with the
  // differences of the second half
  logic signed [17:0] delay_i [SPAN];
  logic signed [17:0] delay_q [SPAN];
  logic [SPAN-1:0]    delay_valid;
  logic signed [17:0] oldest_i, oldest_q;
  logic               oldest_valid;
  logic               upper;

  assign oldest_i     = delay_i[SPAN-1];
  assign oldest_q     = delay_q[SPAN-1];
  assign oldest_valid = delay_valid[SPAN-1];
  assign upper        = in_pos[SPAN_BITS];

  always_ff @(posedge clk) begin
    delay_i[0] <= upper ? oldest_i - 18'(in_i) : 18'(in_i);
    delay_q[0] <= upper ? oldest_q - 18'(in_q) : 18'(in_q);
    for (int n = 1; n < SPAN; n++) begin
      delay_i[n] <= delay_i[n-1];
      delay_q[n] <= delay_q[n-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      delay_valid <= '0;
    else
      delay_valid <= SPAN'({delay_valid, upper ? oldest_valid : in_valid});
  end

  // register the butterfly inputs
  // In the upper half the sum a + b leaves now, in the lower half the
  // difference stored one block earlier leaves with its twiddle.
  logic               bfly_valid, bfly_sum;
  logic [4:0]         bfly_pos;
  logic [3:0]         bfly_index;
  logic signed [17:0] bfly_a_i, bfly_a_q;
  logic signed [16:0] bfly_b_i, bfly_b_q;

  always_ff @(posedge clk) begin
    bfly_sum   <= upper;
    bfly_pos   <= in_pos - 5'(SPAN);
    bfly_index <= 4'((int'(in_pos) % SPAN) << STAGE);
    bfly_a_i   <= oldest_i;
    bfly_a_q   <= oldest_q;
    bfly_b_i   <= in_i;
    bfly_b_q   <= in_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      bfly_valid <= 1'b0;
    else
      bfly_valid <= oldest_valid;
  end

  // pick the operand; a sum takes W[0], which halves it
  logic signed [17:0] op_i, op_q;
  logic               op_valid;
  logic [4:0]         op_pos;

  always_ff @(posedge clk) begin
    op_i   <= bfly_sum ? 18'(bfly_a_i + 18'(bfly_b_i)) : bfly_a_i;
    op_q   <= bfly_sum ? 18'(bfly_a_q + 18'(bfly_b_q)) : bfly_a_q;
    op_pos <= bfly_pos;
  end

  always_ff @(posedge clk) begin
    if (rst)
      op_valid <= 1'b0;
    else
      op_valid <= bfly_valid;
  end

  if (MULTIPLY) begin : rotate

    // look up the twiddle beside the operand
    logic signed [15:0] op_cos, op_sin;

    always_ff @(posedge clk) begin
      op_cos <= twiddle_cos(bfly_sum ? 0 : int'(bfly_index));
      op_sin <= twiddle_sin(bfly_sum ? 0 : int'(bfly_index));
    end

    // form the four products in the multipliers' own registers, two clocks
    // after the operand and its twiddle
    logic signed [33:0] p_cos_i, p_sin_q, p_sin_i, p_cos_q;

    multiplier #(.A_BITS(18), .B_BITS(16)) mult_cos_i (.clk, .a(op_i), .b(op_cos), .product(p_cos_i));
    multiplier #(.A_BITS(18), .B_BITS(16)) mult_sin_q (.clk, .a(op_q), .b(op_sin), .product(p_sin_q));
    multiplier #(.A_BITS(18), .B_BITS(16)) mult_sin_i (.clk, .a(op_i), .b(op_sin), .product(p_sin_i));
    multiplier #(.A_BITS(18), .B_BITS(16)) mult_cos_q (.clk, .a(op_q), .b(op_cos), .product(p_cos_q));

    // carry the products away from the multipliers
    logic signed [33:0] held_cos_i, held_sin_q, held_sin_i, held_cos_q;

    always_ff @(posedge clk) begin
      held_cos_i <= p_cos_i;
      held_sin_q <= p_sin_q;
      held_sin_i <= p_sin_i;
      held_cos_q <= p_cos_q;
    end

    // add with the rounding constant
    logic signed [34:0] re, im;

    always_ff @(posedge clk) begin
      re <= 35'(held_cos_i) - 35'(held_sin_q) + 35'sd16384;
      im <= 35'(held_sin_i) + 35'(held_cos_q) + 35'sd16384;
    end

    // scale back from Q15 and saturate
    always_ff @(posedge clk) begin
      out_i <= sat17(20'(re >>> 15));
      out_q <= sat17(20'(im >>> 15));
    end

    // delay the position and valid with the products, five clocks from op
    logic [3:0]      valid_pipe;
    logic [3:0][4:0] pos_pipe;

    always_ff @(posedge clk) begin
      pos_pipe <= {pos_pipe[2:0], op_pos};
      out_pos  <= pos_pipe[3];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_pipe <= '0;
        out_valid  <= 1'b0;
      end else begin
        valid_pipe <= {valid_pipe[2:0], op_valid};
        out_valid  <= valid_pipe[3];
      end
    end

  end else begin : trivial

    // W[0] gives (x + 1) >>> 1 and W[8] = j gives the same on (-x.Q, x.I)
    logic               op_turn;
    logic signed [18:0] half_i, half_q;
    logic               half_valid;
    logic [4:0]         half_pos;

    always_ff @(posedge clk)
      op_turn <= !bfly_sum && bfly_index == 4'd8;

    always_ff @(posedge clk) begin
      if (op_turn) begin
        half_i <= 19'sd1 - 19'(op_q);
        half_q <= 19'(op_i) + 19'sd1;
      end else begin
        half_i <= 19'(op_i) + 19'sd1;
        half_q <= 19'(op_q) + 19'sd1;
      end
      half_pos <= op_pos;
    end

    always_ff @(posedge clk) begin
      out_i   <= sat17(20'(half_i >>> 1));
      out_q   <= sat17(20'(half_q >>> 1));
      out_pos <= half_pos;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        half_valid <= 1'b0;
        out_valid  <= 1'b0;
      end else begin
        half_valid <= op_valid;
        out_valid  <= half_valid;
      end
    end

`ifndef SYNTHESIS
    initial begin
      if (twiddle_cos(0) != 16'sd16384 || twiddle_sin(0) != 16'sd0 ||
          twiddle_cos(8) != 16'sd0 || twiddle_sin(8) != 16'sd16384)
        $fatal(1, "fft_stage: W[0] or W[8] is not trivial");
    end
`endif

  end

endmodule
