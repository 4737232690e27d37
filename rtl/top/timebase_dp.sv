// Datapath timebase
module timebase_dp
  import scanner_pkg::*;
#(
  parameter int SECOND    = 32_000_000,
  parameter int TOLERANCE = 3_200
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_pps,
  input  logic        handover_valid,
  input  logic [31:0] handover_seconds,
  output stamp_t      stamp
);

  // count samples by the window rule
  logic        locked_now, holdover_now, lock_now, advance;
  logic [24:0] offset_now;

  /* verilator lint_off PINCONNECTEMPTY */
  second_counter #(
    .SECOND    (SECOND),
    .TOLERANCE (TOLERANCE)
  ) counter (
    .clk          (clk),
    .rst          (rst),
    .step         (in_valid),
    .pps          (in_pps),
    .locked_now   (locked_now),
    .holdover_now (holdover_now),
    .offset_now   (offset_now),
    .lock_now     (lock_now),
    .advance      (advance),
    .middle       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Number each new second from the last handover of clk_ref, or count on
  // when none came. An early realignment keeps the number and the handover.
  logic        known, pending, load, known_now;
  logic [31:0] seconds, pending_seconds, seconds_now;

  assign load        = (advance || lock_now) && pending;
  assign known_now   = known || load;
  assign seconds_now = load ? pending_seconds : advance ? seconds + 1'b1 : seconds;

  always_ff @(posedge clk) begin
    if (rst) begin
      known   <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (in_valid) known <= known_now;
      if (handover_valid)      pending <= 1'b1;
      else if (in_valid && load) pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)       seconds         <= seconds_now;
    if (handover_valid) pending_seconds <= handover_seconds;
  end

  // stamp the sample presented now
  stamp_t stamp_now;

  always_comb begin
    stamp_now = '0;
    if (locked_now && known_now) begin
      stamp_now.seconds  = seconds_now;
      stamp_now.valid    = 1'b1;
      stamp_now.holdover = holdover_now;
      stamp_now.offset   = offset_now;
    end
  end

  // Register the stamp here, next to the pps logic, so the long routes to
  // the channelizer and the dwell datapath start from a flop. Each user
  // takes the stamp one clock after its sample.
  always_ff @(posedge clk)
    stamp <= stamp_now;

endmodule
