// Local reset register
module reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [STAGES-1:0] chain;

  initial chain = '1;

  // Assert at once and release on clk. A clock that stops before its
  // domain's reset arrives then finds the unit in reset on its first edge
  // back, so no unit runs unreset edges after a dropout. Keep every copy,
  // or synthesis merges the identical copies of all units back into one
  // register whose output spans the die.
  (* keep *) always_ff @(posedge clk or posedge rst_in)
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};

  assign rst_out = chain[STAGES-1];

endmodule
