// Timebase timing wrapper
module timebase_ooc
  import scanner_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        gps_pps,
  input  logic        seconds_write,
  input  logic [31:0] seconds_value,
  output logic [31:0] ref_seconds,
  output logic        ref_locked,
  output logic        ref_holdover,

  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        sample_valid,
  input  logic        sample_pps,
  output stamp_t      stamp
);

  // Register the sample inputs, so the path from the pps bit to the stamp
  // register is timed as it is behind dc_iq_correct.
  logic valid_in, pps_in;

  always_ff @(posedge clk_dp) begin
    valid_in <= sample_valid;
    pps_in   <= sample_pps;
  end

  timebase unit (
    .clk_ref       (clk_ref),
    .rst_ref       (rst_ref),
    .gps_pps       (gps_pps),
    .seconds_write (seconds_write),
    .seconds_value (seconds_value),
    .ref_seconds   (ref_seconds),
    .ref_locked    (ref_locked),
    .ref_holdover  (ref_holdover),
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp),
    .sample_valid  (valid_in),
    .sample_pps    (pps_in),
    .stamp         (stamp)
  );

endmodule
