// Registered 18 x 18 multiplier

module multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 18
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] product
);

`ifdef SYNTHESIS
  // Use the cell's own input and output registers, so the multiplier is never
  // on a fabric path. Yosys maps an inferred product without them, and the
  // bare cell takes about 3.5 ns from its inputs to its outputs.
  logic [17:0] a_in, b_in;
  logic [35:0] p_out;

  assign a_in    = 18'(a);
  assign b_in    = 18'(b);
  assign product = p_out[A_BITS+B_BITS-1:0];

  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_PIPELINE_CLK ("NONE"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .GSR              ("DISABLED"),
    .RESETMODE        ("SYNC")
  ) dsp (
      .A0(a_in[0]), .A1(a_in[1]), .A2(a_in[2]), .A3(a_in[3]), .A4(a_in[4]), .A5(a_in[5]),
      .A6(a_in[6]), .A7(a_in[7]), .A8(a_in[8]), .A9(a_in[9]), .A10(a_in[10]), .A11(a_in[11]),
      .A12(a_in[12]), .A13(a_in[13]), .A14(a_in[14]), .A15(a_in[15]), .A16(a_in[16]), .A17(a_in[17]),
      .B0(b_in[0]), .B1(b_in[1]), .B2(b_in[2]), .B3(b_in[3]), .B4(b_in[4]), .B5(b_in[5]),
      .B6(b_in[6]), .B7(b_in[7]), .B8(b_in[8]), .B9(b_in[9]), .B10(b_in[10]), .B11(b_in[11]),
      .B12(b_in[12]), .B13(b_in[13]), .B14(b_in[14]), .B15(b_in[15]), .B16(b_in[16]), .B17(b_in[17]),
      .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0),
      .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
      .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
      .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
      .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
      .P0(p_out[0]), .P1(p_out[1]), .P2(p_out[2]), .P3(p_out[3]), .P4(p_out[4]), .P5(p_out[5]),
      .P6(p_out[6]), .P7(p_out[7]), .P8(p_out[8]), .P9(p_out[9]), .P10(p_out[10]), .P11(p_out[11]),
      .P12(p_out[12]), .P13(p_out[13]), .P14(p_out[14]), .P15(p_out[15]), .P16(p_out[16]), .P17(p_out[17]),
      .P18(p_out[18]), .P19(p_out[19]), .P20(p_out[20]), .P21(p_out[21]), .P22(p_out[22]), .P23(p_out[23]),
      .P24(p_out[24]), .P25(p_out[25]), .P26(p_out[26]), .P27(p_out[27]), .P28(p_out[28]), .P29(p_out[29]),
      .P30(p_out[30]), .P31(p_out[31]), .P32(p_out[32]), .P33(p_out[33]), .P34(p_out[34]), .P35(p_out[35])
  );
`else
  logic signed [A_BITS-1:0] a_held;
  logic signed [B_BITS-1:0] b_held;

  always_ff @(posedge clk) begin
    a_held  <= a;
    b_held  <= b;
    product <= a_held * b_held;
  end
`endif

endmodule
