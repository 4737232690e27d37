// Held settings into a local clock

module settings_sync #(
  parameter int                WIDTH       = 32,
  parameter logic [WIDTH-1:0]  RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             hold = 1'b0,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The settings are held for a long time between writes but change as a
  // bus, so the local copy follows only a value that has been seen unchanged
  // for four cycles after the synchronizer. While hold is set the copy keeps
  // its value, so a consumer can use it across a frame without a copy of its
  // own.
  localparam int CHUNKS = (WIDTH + 15) / 16;

  logic [WIDTH-1:0]    synced, previous, held;
  logic [CHUNKS-1:0]   differs;
  logic [1:0]          steady;

  initial begin
    previous = RESET_VALUE;
    held     = RESET_VALUE;
    differs  = '0;
    steady   = '0;
    q        = RESET_VALUE;
  end

  sync_bits #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) sync_settings (
    .clk (clk),
    .rst (1'b0),
    .d   (d),
    .q   (synced)
  );

  // Compare in 16-bit chunks, one register stage ahead of the counter, and
  // adopt the value that those compares saw.
  logic [CHUNKS*16-1:0] synced_wide, previous_wide;

  assign synced_wide   = (CHUNKS * 16)'(synced);
  assign previous_wide = (CHUNKS * 16)'(previous);

  always_ff @(posedge clk) begin
    previous <= synced;
    held     <= previous;
    for (int k = 0; k < CHUNKS; k++)
      differs[k] <= synced_wide[16*k +: 16] != previous_wide[16*k +: 16];
    if (|differs)             steady <= '0;
    else if (steady != 2'd3)  steady <= steady + 1'b1;
    if (steady == 2'd3 && !hold) q <= held;
  end

endmodule
