// Flops placed apart on one buffered clock
module parted_clock (
    input  logic clk,
    input  logic d,
    output logic q,
    output logic r
);
    logic clock;
    logic launch;

    // Buffer the clock by hand, because nextpnr leaves a clock of three
    // flops on fabric routing.
    DCCA buffer (.CLKI(clk), .CE(1'b1), .CLKO(clock));

    (* BEL = "X40/Y30/SLICEA.FF0" *)
    TRELLIS_FF first (.CLK(clock), .DI(d), .Q(launch));

    // next tile of the row
    (* BEL = "X41/Y30/SLICEA.FF0" *)
    TRELLIS_FF neighbour (.CLK(clock), .DI(launch), .Q(q));

    // other slice of the same tile
    (* BEL = "X40/Y30/SLICEB.FF0" *)
    TRELLIS_FF beside (.CLK(clock), .DI(launch), .Q(r));
endmodule
