// Grid tile of one raster

module grid_raster
  import scanner_pkg::*;
#(
  parameter int RASTER = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  bcast_t      bcast,

  input  logic [3:0]  read_word,
  input  logic        release_result,
  output logic        result_full,
  output logic [31:0] result_data,

  // {valid, interval[15:0], sequence[1:0], timing[10:0], value[17:0]}
  output logic [47:0] tap
);

  logic                                  scan_read, read_busy;
  logic [TIMING_BITS-1:0]                scan_timing;
  logic [SEQUENCES-1:0][GRID_BITS-1:0]   read_data;
  logic                                  visit_done, visit_final;
  logic [TIMING_BITS-1:0]                final_first, final_last;
  logic [15:0]                           final_interval;

  accumulator #(.RASTER(RASTER)) u_accumulator (
    .clk            (clk),
    .rst            (rst),
    .bcast          (bcast),
    .scan_read      (scan_read),
    .scan_timing    (scan_timing),
    .read_busy      (read_busy),
    .read_data      (read_data),
    .visit_done     (visit_done),
    .visit_final    (visit_final),
    .final_first    (final_first),
    .final_last     (final_last),
    .final_interval (final_interval)
  );

  logic                               ranker_ready;
  logic                               candidate_valid, candidate_close;
  logic [GRID_BITS-1:0]               candidate_value;
  logic [1:0]                         candidate_sequence;
  logic [TIMING_BITS-1:0]             candidate_timing;
  logic [SEQUENCES-1:0][SUM_BITS-1:0] noise_sum;
  logic                               tap_valid;
  logic [15:0]                        tap_interval;
  logic [1:0]                         tap_sequence;
  logic [TIMING_BITS-1:0]             tap_timing;
  logic [GRID_BITS-1:0]               tap_value;

  scanner #(.RASTER(RASTER)) u_scanner (
    .clk                (clk),
    .rst                (rst),
    .visit_done         (visit_done),
    .visit_final        (visit_final),
    .final_first        (final_first),
    .final_last         (final_last),
    .final_interval     (final_interval),
    .read_busy          (read_busy),
    .read_data          (read_data),
    .scan_read          (scan_read),
    .scan_timing        (scan_timing),
    .ranker_ready       (ranker_ready),
    .candidate_valid    (candidate_valid),
    .candidate_close    (candidate_close),
    .candidate_value    (candidate_value),
    .candidate_sequence (candidate_sequence),
    .candidate_timing   (candidate_timing),
    .noise_sum          (noise_sum),
    .tap_valid          (tap_valid),
    .tap_interval       (tap_interval),
    .tap_sequence       (tap_sequence),
    .tap_timing         (tap_timing),
    .tap_value          (tap_value)
  );

  ranker #(.RASTER(RASTER)) u_ranker (
    .clk                (clk),
    .rst                (rst),
    .ranker_ready       (ranker_ready),
    .candidate_valid    (candidate_valid),
    .candidate_close    (candidate_close),
    .candidate_value    (candidate_value),
    .candidate_sequence (candidate_sequence),
    .candidate_timing   (candidate_timing),
    .noise_sum          (noise_sum),
    .read_word          (read_word),
    .release_result     (release_result),
    .result_full        (result_full),
    .result_data        (result_data)
  );

  assign tap = {tap_valid, tap_interval, tap_sequence, tap_timing, tap_value};

endmodule
