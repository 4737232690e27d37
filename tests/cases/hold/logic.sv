// Flops separated by eight LUT levels on one clock
module logic_levels (
    input  logic       clk,
    input  logic [3:0] d,
    output logic [3:0] q
);
    logic [3:0] launch;
    logic [8:0][3:0] level;

    assign level[0] = launch;

    for (genvar depth = 0; depth < 8; depth++) begin : g_depth
        for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
            LUT4 #(.INIT(16'h6996)) lut (
                .A(level[depth][bit_index]), .B(level[depth][(bit_index + 1) % 4]),
                .C(level[depth][(bit_index + 2) % 4]), .D(level[depth][(bit_index + 3) % 4]),
                .Z(level[depth + 1][bit_index]));
        end
    end

    always_ff @(posedge clk) begin
        launch <= level[8] ^ d;
        q      <= level[8];
    end
endmodule
