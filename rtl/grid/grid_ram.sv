// Grid block RAM

module grid_ram #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 2048
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Build the word from 9-bit slices, one 2,048 x 9 block RAM each, so
  // that every timing of a sequence sits at its own address and no bank
  // select follows the RAMs.
  localparam int SLICE_BITS = 9;
  localparam int SLICES     = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  logic [SLICES*SLICE_BITS-1:0] data_in, data_out;

  assign data_in   = (SLICES*SLICE_BITS)'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  // Read through the RAM's own output register, two edges after the
  // address, so no fabric register is needed behind it. A read and a write
  // to one address never meet, so the collision mode does not matter.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    dual_port_ram #(
      .ADDR_BITS ($clog2(DEPTH)),
      .DATA_BITS (SLICE_BITS)
    ) ram (
      .write_clk  (clk),
      .write_en   (write_enable),
      .write_addr (write_address),
      .write_data (data_in[SLICE_BITS*slice +: SLICE_BITS]),
      .read_clk   (clk),
      .read_en    (1'b1),
      .read_addr  (read_address),
      .read_data  (data_out[SLICE_BITS*slice +: SLICE_BITS])
    );
  end

endmodule
