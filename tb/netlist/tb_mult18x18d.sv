// Multiplier model test

// Checks the MULT18X18D model in the two forms of the image: combinational,
// as synth_ecp5 maps a product, and with the CLK0 input and output registers
// of rtl/common/multiplier.sv, whose product must show two edges after its
// operands. +wrong_latency expects the registered product one edge early and
// must fail.
`timescale 1ns / 1ps
module tb_mult18x18d;

  logic clk = 1'b0;

  always #5.0 clk = !clk;

  logic signed [17:0] a = '0, b = '0;
  logic        [35:0] comb_p, reg_p;

  // tie-offs shared by both cells
  `define MULT_PORTS(P) \
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]), \
    .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]), \
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]), \
    .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]), \
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0), \
    .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0), \
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0), \
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0), .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0), \
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0), \
    .P0(P[0]), .P1(P[1]), .P2(P[2]), .P3(P[3]), .P4(P[4]), .P5(P[5]), .P6(P[6]), .P7(P[7]), .P8(P[8]), \
    .P9(P[9]), .P10(P[10]), .P11(P[11]), .P12(P[12]), .P13(P[13]), .P14(P[14]), .P15(P[15]), .P16(P[16]), \
    .P17(P[17]), .P18(P[18]), .P19(P[19]), .P20(P[20]), .P21(P[21]), .P22(P[22]), .P23(P[23]), .P24(P[24]), \
    .P25(P[25]), .P26(P[26]), .P27(P[27]), .P28(P[28]), .P29(P[29]), .P30(P[30]), .P31(P[31]), .P32(P[32]), \
    .P33(P[33]), .P34(P[34]), .P35(P[35])

  MULT18X18D combinational (`MULT_PORTS(comb_p));

  MULT18X18D #(.REG_INPUTA_CLK ("CLK0"), .REG_INPUTB_CLK ("CLK0"), .REG_OUTPUT_CLK ("CLK0"),
               .GSR ("DISABLED"), .RESETMODE ("SYNC")) registered (`MULT_PORTS(reg_p));

  // drive random operands and compare
  int passed = 0, failed = 0;
  logic signed [35:0] expected [3];
  bit wrong_latency;

  initial begin
    wrong_latency = $test$plusargs("wrong_latency");
    for (int n = 0; n < 2000; n++) begin
      @(negedge clk);
      if (comb_p !== 36'(a * b)) failed++; else passed++;
      if (n >= 3) begin
        if (reg_p !== expected[wrong_latency ? 0 : 1]) failed++; else passed++;
      end
      a = 18'($urandom);
      b = 18'($urandom);
      if (n % 7 == 0) a = 18'h20000;
      if (n % 11 == 0) b = 18'h20000;
      #1;
      expected[2] = expected[1];
      expected[1] = expected[0];
      expected[0] = 36'(a * b);
    end
    $display("tb_mult18x18d: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
