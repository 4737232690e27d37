// Capture flop clocked through a fabric gate
module fabric_clock (
    input  logic clk,
    input  logic d,
    input  logic enable,
    output logic q
);
    logic launch;
    logic gated;

    assign gated = clk & enable;

    always_ff @(posedge clk)
        launch <= d;

    always_ff @(posedge gated)
        q <= launch;
endmodule
