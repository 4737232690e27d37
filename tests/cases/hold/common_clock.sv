// Flops placed in one slice on one buffered clock
module common_clock (
    input  logic clk,
    input  logic d,
    output logic q
);
    logic clock;
    logic launch;

    DCCA buffer (.CLKI(clk), .CE(1'b1), .CLKO(clock));

    (* BEL = "X40/Y30/SLICEA.FF0" *)
    TRELLIS_FF first (.CLK(clock), .DI(d), .Q(launch));

    (* BEL = "X40/Y30/SLICEA.FF1" *)
    TRELLIS_FF second (.CLK(clock), .DI(launch), .Q(q));
endmodule
