// Path survey test block

module survey_block (
    input  logic        clk,
    input  logic        load,
    input  logic [15:0] value,
    output logic [15:0] total
);

    logic [15:0] held;
    logic [15:0] stage;
    logic [15:0] sum;
    logic [15:0] mixed;

    // register the input
    always_ff @(posedge clk) begin
        if (load) held <= value;
    end

    // add and mix behind a carry chain
    always_ff @(posedge clk) begin
        stage <= held;
        sum <= sum + stage;
        mixed <= (sum ^ {sum[7:0], sum[15:8]}) + (stage & ~sum);
        total <= mixed * 3 + sum;
    end

endmodule
