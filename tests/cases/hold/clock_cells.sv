// ECP5 flop and clock buffer cells, kept as black boxes
(* blackbox *)
module TRELLIS_FF #(
    parameter GSR = "DISABLED",
    parameter CEMUX = "1",
    parameter CLKMUX = "CLK",
    parameter LSRMUX = "LSR",
    parameter SRMODE = "LSR_OVER_CE",
    parameter REGSET = "RESET",
    parameter LSRMODE = "LSR"
) (
    input  logic CLK,
    input  logic CE,
    input  logic LSR,
    input  logic DI,
    input  logic M,
    output logic Q
);
endmodule

(* blackbox *)
module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);
endmodule
