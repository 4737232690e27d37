// Launch flop clocked through a fabric gate
module early_launch (
    input  logic clk,
    input  logic d,
    input  logic enable,
    output logic q
);
    logic launch;
    logic gated;

    assign gated = clk & enable;

    always_ff @(posedge gated)
        launch <= d;

    always_ff @(posedge clk)
        q <= launch;
endmodule
