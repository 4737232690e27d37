// Local reset register
module reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  input  logic stop,
  output logic rst_out
);

  logic [STAGES-1:0] copy;

  initial copy = '1;

  // Set the copy at once on stop, which asserts only while the clock is
  // stopped, so a clock that returns finds the unit in reset on its first
  // edge. Otherwise the reset passes through on clock edges, so that no
  // logic kept outside it sees an asynchronous edge. Keep every copy, or
  // synthesis merges the identical copies of all units back into one
  // register whose output spans the die.
  (* keep *) always_ff @(posedge clk or posedge stop)
    if (stop) copy <= '1;
    else      copy <= {copy[STAGES-2:0], rst_in};

  assign rst_out = copy[STAGES-1];

endmodule
