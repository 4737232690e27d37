// Scanner shared types
package scanner_pkg;

  // not every unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  // search geometry
  localparam int TIMINGS     = 2000;
  localparam int BLOCK       = 384;
  localparam int HISTORY     = 254;
  localparam int CHIPS       = 128;
  localparam int SEQUENCES   = 3;
  localparam int SEGMENTS    = 8;
  localparam int BINS        = 5;
  localparam int PEAKS       = 8;
  localparam int MAX_RASTERS = 22;

  // word widths
  localparam int RASTER_BITS = 5;
  localparam int TIMING_BITS = 11;
  localparam int UPDATE_BITS = 4;
  localparam int ENERGY_BITS = 14;
  localparam int GRID_BITS   = 18;
  localparam int SUM_BITS    = 29;

  // timebase stamp of an interval's first sample
  typedef struct packed {
    logic [31:0] seconds;
    logic        valid;
    logic        holdover;
    logic [24:0] offset;
  } stamp_t;

  // settings of one dwell, loaded into clk_dp by handshake
  typedef struct packed {
    logic [31:0]        dwell;
    logic [3:0]         requant_shift;
    logic [4:0]         energy_shift;
    logic [4:0]         bursts;
    logic [15:0]        intervals;
    logic [7:0]         threshold;
    logic signed [15:0] corr_a;
    logic signed [15:0] corr_b;
    logic signed [15:0] corr_c;
    logic signed [15:0] corr_d;
    logic               dc_enable;
  } dwell_settings_t;

  // ADC sample after the clock-domain FIFO, one per valid strobe
  typedef struct packed {
    logic signed [13:0] i;
    logic signed [13:0] q;
    logic               pps;
  } adc_sample_t;

  // channelizer output, rasters 0 .. NUM_RASTERS-1 in order within a frame
  typedef struct packed {
    logic [RASTER_BITS-1:0] raster;
    logic                   last;
    logic signed [15:0]     i;
    logic signed [15:0]     q;
  } subband_t;

  // accumulator broadcast: an update, or the marker that ends a visit
  typedef enum logic [1:0] {
    BCAST_IDLE      = 2'd0,
    BCAST_UPDATE    = 2'd1,
    BCAST_VISIT_END = 2'd2
  } bcast_kind_t;

  typedef struct packed {
    bcast_kind_t                             kind;
    logic [RASTER_BITS-1:0]                  raster;
    logic [TIMING_BITS-1:0]                  timing;
    logic [UPDATE_BITS-1:0]                  update;
    logic                                    first;
    logic                                    final_pass;
    logic [15:0]                             interval;
    logic [SEQUENCES-1:0][ENERGY_BITS-1:0]   energy;
  } bcast_t;

  // interval descriptor, issued when an interval's first sample is requantized
  typedef struct packed {
    logic [31:0] dwell;
    logic [15:0] interval;
    logic [31:0] first_sample;
    logic [4:0]  bursts;
    logic [7:0]  threshold;
    stamp_t      stamp;
  } interval_desc_t;

  /* verilator lint_on UNUSEDPARAM */

  // Gray code of the clock-domain pointers
  localparam int GRAY_BITS = 16;

  typedef logic [GRAY_BITS-1:0] gray_t;

  // Pass a pointer cut to its own width and zero-extended. The low bits of
  // the result are then its own code, whereas a carry left above it, as in
  // an uncast count + 1, would flip the top bit of the code.
  function automatic gray_t to_gray(input gray_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic gray_t from_gray(input gray_t gray);
    gray_t binary;
    binary[GRAY_BITS-1] = gray[GRAY_BITS-1];
    for (int k = GRAY_BITS - 2; k >= 0; k--) binary[k] = binary[k + 1] ^ gray[k];
    return binary;
  endfunction

endpackage
