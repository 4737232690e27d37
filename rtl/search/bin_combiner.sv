// Frequency-bin combiner and energy
module bin_combiner (
  input  logic                clk,
  input  logic [7:0][11:0]    segment_i,
  input  logic [7:0][11:0]    segment_q,
  input  logic [4:0]          energy_shift,
  output logic [13:0]         energy
);

  import scanner_consts_pkg::ROT_C22;
  import scanner_consts_pkg::ROT_S22;
  import scanner_consts_pkg::ROT_C45;

  localparam logic signed [15:0] C22 = 16'(ROT_C22);
  localparam logic signed [15:0] S22 = 16'(ROT_S22);
  localparam logic signed [15:0] C45 = 16'(ROT_C45);

  // Q14 scaling with the rounding constant in the empty low bits
  function automatic logic signed [29:0] scaled(input logic signed [12:0] value, input logic round);
    return {{3{value[12]}}, value, round, 13'd0};
  endfunction

  // The weights of bins +1 and +2 are symmetric in the segment index, so
  // segments that share a weight are added or subtracted before the product:
  //   A1 = 16384 S0 + C22 (S1 - S7) + C45 (S2 - S6) + S22 (S3 - S5)
  //   B1 = 16384 S4 + S22 (S1 + S7) + C45 (S2 + S6) + C22 (S3 + S5)
  //   A2 = 16384 (S0 - S4) + C45 (S1 - S3 - S5 + S7)
  //   B2 = 16384 (S2 - S6) + C45 (S1 + S3 - S5 - S7)
  // Every sum is exact modulo 2^30, so the result equals the sum of the
  // single-segment products that the numerics define.
  typedef struct packed {
    logic signed [29:0] a1, b1, a2, b2;
  } sums_t;

  function automatic logic signed [12:0] wide(input logic [11:0] value);
    return 13'(signed'(value));
  endfunction

  sums_t sums_i, sums_q;
  logic signed [14:0] plain_i, plain_q;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [11:0] s [8];

    for (genvar g = 0; g < 8; g++) begin : g_unpack
      assign s[g] = part == 0 ? segment_i[g] : segment_q[g];
    end

    // pair the segments
    logic signed [12:0] pair_d17, pair_d35, pair_d26, pair_e17, pair_e35, pair_e26;
    logic signed [12:0] d17, e17, d35, e35, d26, d04, s0, s4;

    assign pair_d17 = wide(s[1]) - wide(s[7]);
    assign pair_e17 = wide(s[1]) + wide(s[7]);
    assign pair_d35 = wide(s[3]) - wide(s[5]);
    assign pair_e35 = wide(s[3]) + wide(s[5]);
    assign pair_d26 = wide(s[2]) - wide(s[6]);
    assign pair_e26 = wide(s[2]) + wide(s[6]);

    always_ff @(posedge clk) begin
      d17 <= pair_d17;
      e17 <= pair_e17;
      d35 <= pair_d35;
      e35 <= pair_e35;
      d26 <= pair_d26;
      d04 <= wide(s[0]) - wide(s[4]);
      s0  <= wide(s[0]);
      s4  <= wide(s[4]);
    end

    // Form the products in the multipliers' own registers, two clocks after
    // their operands, as the pairs above and a product register would.
    logic signed [28:0] p_c22_d17, p_s22_d35, p_c45_d26, p_s22_e17, p_c45_e26, p_c22_e35;
    logic signed [29:0] p_c45_a2, p_c45_b2;

    multiplier #(.A_BITS(13), .B_BITS(16)) mult_c22_d17 (.clk, .a(pair_d17), .b(C22), .product(p_c22_d17));
    multiplier #(.A_BITS(13), .B_BITS(16)) mult_s22_d35 (.clk, .a(pair_d35), .b(S22), .product(p_s22_d35));
    multiplier #(.A_BITS(13), .B_BITS(16)) mult_c45_d26 (.clk, .a(pair_d26), .b(C45), .product(p_c45_d26));
    multiplier #(.A_BITS(13), .B_BITS(16)) mult_s22_e17 (.clk, .a(pair_e17), .b(S22), .product(p_s22_e17));
    multiplier #(.A_BITS(13), .B_BITS(16)) mult_c45_e26 (.clk, .a(pair_e26), .b(C45), .product(p_c45_e26));
    multiplier #(.A_BITS(13), .B_BITS(16)) mult_c22_e35 (.clk, .a(pair_e35), .b(C22), .product(p_c22_e35));

    // bin 2 pairs the pairs
    logic signed [13:0] m_a2, m_b2;
    logic signed [12:0] s0_2, s4_2, d04_2, d26_2;

    assign m_a2 = 14'(e17) - 14'(e35);
    assign m_b2 = 14'(d17) + 14'(d35);

    multiplier #(.A_BITS(14), .B_BITS(16)) mult_c45_a2 (.clk, .a(m_a2), .b(C45), .product(p_c45_a2));
    multiplier #(.A_BITS(14), .B_BITS(16)) mult_c45_b2 (.clk, .a(m_b2), .b(C45), .product(p_c45_b2));

    always_ff @(posedge clk) begin
      s0_2  <= s0;
      s4_2  <= s4;
      d04_2 <= d04;
      d26_2 <= d26;
    end

    // first sums
    logic signed [29:0] a1_x, a1_y, b1_x, b1_y;
    logic signed [12:0] d04_3, d26_3;

    always_ff @(posedge clk) begin
      a1_x  <= scaled(s0_2, 1'b1) + 30'(p_c22_d17);
      a1_y  <= 30'(p_s22_d35) + 30'(p_c45_d26);
      b1_x  <= scaled(s4_2, 1'b0) + 30'(p_s22_e17);
      b1_y  <= 30'(p_c45_e26) + 30'(p_c22_e35);
      d04_3 <= d04_2;
      d26_3 <= d26_2;
    end

    // A and B of bins 1 and 2
    sums_t sums;

    always_ff @(posedge clk) begin
      sums.a1 <= a1_x + a1_y;
      sums.b1 <= b1_x + b1_y;
      sums.a2 <= scaled(d04_3, 1'b1) + p_c45_a2;
      sums.b2 <= scaled(d26_3, 1'b0) + p_c45_b2;
    end

    // bin 0 needs no rotation and no rounding
    logic signed [12:0] plain1 [4];
    logic signed [13:0] plain2 [2];
    logic signed [14:0] plain3, plain4;

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++)
        plain1[k] <= wide(s[2*k]) + wide(s[2*k+1]);
      for (int k = 0; k < 2; k++)
        plain2[k] <= 14'(plain1[2*k]) + 14'(plain1[2*k+1]);
      plain3 <= 15'(plain2[0]) + 15'(plain2[1]);
      plain4 <= plain3;
    end

    if (part == 0) begin : g_in_phase
      assign sums_i  = sums;
      assign plain_i = plain4;
    end else begin : g_quadrature
      assign sums_q  = sums;
      assign plain_q = plain4;
    end
  end

  // P = A -+ jB without its 14 fraction bits, bins -2 to +2
  logic signed [30:0] rotated_i [5], rotated_q [5];
  logic signed [15:0] y_i [5], y_q [5];

  always_comb begin
    rotated_i[0] = 31'(sums_i.a2) - 31'(sums_q.b2);
    rotated_q[0] = 31'(sums_q.a2) + 31'(sums_i.b2);
    rotated_i[1] = 31'(sums_i.a1) - 31'(sums_q.b1);
    rotated_q[1] = 31'(sums_q.a1) + 31'(sums_i.b1);
    rotated_i[2] = '0;
    rotated_q[2] = '0;
    rotated_i[3] = 31'(sums_i.a1) + 31'(sums_q.b1);
    rotated_q[3] = 31'(sums_q.a1) - 31'(sums_i.b1);
    rotated_i[4] = 31'(sums_i.a2) + 31'(sums_q.b2);
    rotated_q[4] = 31'(sums_q.a2) - 31'(sums_i.b2);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (k == 2) begin
        y_i[k] <= 16'(plain_i);
        y_q[k] <= 16'(plain_q);
      end else begin
        y_i[k] <= rotated_i[k][29:14];
        y_q[k] <= rotated_q[k][29:14];
      end
    end
  end

  // squares, one multiplier each, two clocks after Y
  logic signed [31:0] square_i [5], square_q [5];
  logic [30:0] power [5];

  for (genvar k = 0; k < 5; k++) begin : g_square
    multiplier #(.A_BITS(16), .B_BITS(16)) mult_i (.clk, .a(y_i[k]), .b(y_i[k]), .product(square_i[k]));
    multiplier #(.A_BITS(16), .B_BITS(16)) mult_q (.clk, .a(y_q[k]), .b(y_q[k]), .product(square_q[k]));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++)
      power[k] <= square_i[k][30:0] + square_q[k][30:0];
  end

  // Take the best bin before the shift. The shift and the clip never
  // decrease a value, so the energy equals the best of the clipped bins.
  logic [30:0] best01, best23, best4, best0123, best4_2, best;

  always_ff @(posedge clk) begin
    best01   <= (power[0] > power[1]) ? power[0] : power[1];
    best23   <= (power[2] > power[3]) ? power[2] : power[3];
    best4    <= power[4];
    best0123 <= (best01 > best23) ? best01 : best23;
    best4_2  <= best4;
    best     <= (best0123 > best4_2) ? best0123 : best4_2;
  end

  // Keep a local copy of the shift in every lane. It only changes between
  // rounds, and without the keep yosys merges the three lanes' copies into
  // one register that drives all of them across the die.
  logic [4:0] shift;

  (* keep *)
  always_ff @(posedge clk) shift <= energy_shift;

  // shift and clip
  logic [30:0] shifted;

  always_ff @(posedge clk) begin
    shifted <= best >> shift;
    energy  <= (|shifted[30:14]) ? 14'h3fff : shifted[13:0];
  end

endmodule
