// Empty signal-path units for the pin and clock proof

// These stand-ins replace the four clk_dp units of the signal path and only
// keep their neighbours loaded, so lint rules about unused inputs and file
// names do not apply to them. Every other unit is the real one, because the
// I/O cells and the clock crossings live there.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module dc_iq_correct
  import scanner_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,
  input  adc_sample_t        sample,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic signed [15:0] c,
  input  logic signed [15:0] d,
  input  logic               dc_enable,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_pps
);

  // Register the sample, so the capture cells and the FIFO stay in the design.
  always_ff @(posedge clk) begin
    out_valid <= !rst && sample_valid;
    out_i     <= 16'(sample.i) ^ a ^ b;
    out_q     <= 16'(sample.q) ^ c ^ d ^ 16'(dc_enable);
    out_pps   <= sample.pps;
  end

endmodule

module channelizer
  import scanner_pkg::*;
#(
  parameter int NUM_RASTERS = 20,
  parameter int TAG_BITS    = 64
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic signed [15:0]  in_i,
  input  logic signed [15:0]  in_q,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output subband_t            out,
  output logic [TAG_BITS-1:0] out_tag
);

  always_ff @(posedge clk) begin
    out_valid <= !rst && in_valid;
    out       <= '{raster: '0, last: 1'b1, i: in_i, q: in_q};
    out_tag   <= in_tag;
  end

endmodule

module search_engine
  import scanner_pkg::*;
#(
  parameter int          NUM_RASTERS = 20,
  parameter logic [31:0] FRAME_START = '0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_timer,
  input  logic            subband_valid,
  input  subband_t        subband,
  input  stamp_t          subband_tag,
  input  logic            dwell_load,
  input  dwell_settings_t dwell_settings,
  output bcast_t          bcast,
  output logic            interval_valid,
  output interval_desc_t  interval_desc,
  output logic            interval_cancel,
  output logic            dwell_started,
  output logic [31:0]     start_dwell,
  output logic [31:0]     start_sample,
  output logic            dwell_ended,
  output logic [31:0]     end_dwell,
  output logic [31:0]     end_sample,
  output logic [15:0]     end_complete,
  output logic            first_issue,
  output logic            end_issue
);

  // fold the inputs into one energy
  always_ff @(posedge clk) begin
    bcast                <= '0;
    bcast.kind           <= (!rst && subband_valid) ? BCAST_UPDATE : BCAST_IDLE;
    bcast.energy[0]      <= 14'(subband.i ^ subband.q ^ 16'(subband_tag.offset) ^ 16'(dwell_settings));
    interval_valid       <= dwell_load;
  end

  assign interval_desc   = '0;
  assign interval_cancel = 1'b0;
  assign dwell_started   = 1'b0;
  assign start_dwell     = '0;
  assign start_sample    = '0;
  assign dwell_ended     = 1'b0;
  assign end_dwell       = '0;
  assign end_sample      = '0;
  assign end_complete    = '0;
  assign first_issue     = 1'b0;
  assign end_issue       = 1'b0;

endmodule

module grid_array
  import scanner_pkg::*;
#(
  parameter int NUM_RASTERS = 20
) (
  input  logic                      clk,
  input  logic                      rst,
  input  bcast_t                    bcast,
  input  logic                      interval_valid,
  input  interval_desc_t            interval_desc,
  input  logic                      interval_cancel,
  input  logic [31:0]               c0,
  output logic                      record_valid,
  output logic [31:0]               record_data,
  output logic                      record_last,
  input  logic                      record_ready,
  output logic [NUM_RASTERS*48-1:0] grid_tap,
  input  logic [RASTER_BITS-1:0]    stream_raster,
  output logic [52:0]               stream_tap
);

  // Count through every field of the stream tap, so no lane of the grid
  // stream's FIFO is left with a constant write enable and removed.
  logic [46:0] scan;

  always_ff @(posedge clk) begin
    record_valid <= !rst && bcast.kind == BCAST_UPDATE;
    record_data  <= 32'(bcast.energy[0]) ^ c0 ^ 32'(interval_valid) ^ 32'(interval_desc.dwell)
                    ^ 32'(interval_cancel);
    record_last  <= record_ready;
    scan         <= rst ? '0 : scan + 47'(bcast.energy[0]) + 1'b1;
    stream_tap   <= {!rst && bcast.kind == BCAST_UPDATE, stream_raster, scan};
  end

  assign grid_tap = '0;

endmodule
