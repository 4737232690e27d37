// ECP5 fixed input delay model

// Only USER_DEFINED is modelled, with the assumed 25 ps step of DELAYF and
// no delay at code 0. The other modes take a code that the vendor tools pick
// for the clock network, so an instance that asks for one stops the run.
/* verilator lint_off ZERODLY */
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  localparam real STEP_NS  = 0.025;
  localparam int  MAX_CODE = 127;

  // reject what the model cannot represent
  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYG %m: DEL_MODE %s is not modelled", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > MAX_CODE)
      $fatal(1, "DELAYG %m: DEL_VALUE %0d is outside 0 to %0d", DEL_VALUE, MAX_CODE);
  end

  reg late;
  int moving;

  initial moving = 0;

  // Carry each edge in its own process. An intra-assignment delay would take
  // the value of A when the delay ends under Verilator, and lose edges.
  task automatic carry(input logic value);
    #(DEL_VALUE * STEP_NS * 1ns);
    late = value;
    moving = moving - 1;
  endtask

  // transport delay, skipped at code 0 to save events
  always @(A)
    if (DEL_VALUE != 0) begin
      moving = moving + 1;
      fork carry(A); join_none
    end

  // Take the level of an input that has not moved since time zero, because
  // a constant driver raises no event that the process above would see.
  initial #(DEL_VALUE * STEP_NS * 1ns) if (moving == 0) late = A;

  assign Z = DEL_VALUE == 0 ? A : late;

endmodule
/* verilator lint_on ZERODLY */
