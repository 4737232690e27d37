// Flops, block RAM and LUT RAM wired directly on one clock
module direct (
    input  logic       clk,
    input  logic [7:0] d,
    input  logic       write,
    output logic [7:0] q
);
    logic [7:0] stage [4];
    logic [8:0] address;
    logic       write_q;
    logic [7:0] block [512];
    logic [7:0] block_q;
    logic [3:0] scratch [16];
    logic [3:0] scratch_q;

    always_ff @(posedge clk) begin
        stage[0] <= d;
        stage[1] <= stage[0];
        stage[2] <= stage[1];
        stage[3] <= stage[2];
        write_q  <= write;
        address  <= {address[7:0], d[0]};
    end

    always_ff @(posedge clk) begin
        if (write_q)
            block[address] <= stage[3];
        block_q <= block[address];
    end

    always_ff @(posedge clk) begin
        if (write_q)
            scratch[address[3:0]] <= stage[2][3:0];
        scratch_q <= scratch[address[7:4]];
    end

    always_ff @(posedge clk)
        q <= block_q ^ {scratch_q, scratch_q};
endmodule
