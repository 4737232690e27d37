// Accumulator grid of one raster

module accumulator
  import scanner_pkg::*;
#(
  parameter int RASTER = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  bcast_t                                bcast,

  input  logic                                  scan_read,
  input  logic [TIMING_BITS-1:0]                scan_timing,
  output logic                                  read_busy,
  output logic [SEQUENCES-1:0][GRID_BITS-1:0]   read_data,

  output logic                                  visit_done,
  output logic                                  visit_final,
  output logic [TIMING_BITS-1:0]                final_first,
  output logic [TIMING_BITS-1:0]                final_last,
  output logic [15:0]                           final_interval
);

  localparam int ADDRESS_BITS = TIMING_BITS;
  localparam logic [GRID_BITS-1:0] GRID_MAX = '1;

  typedef logic [SEQUENCES-1:0][ENERGY_BITS-1:0] energies_t;

  // Register the leaf of the broadcast tree twice, so that the placer can
  // split the long hop from the group register. The update index is unused
  // because first and final_pass already decode it.
  /* verilator lint_off UNUSEDSIGNAL */
  bcast_t bus_near, bus;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    bus_near <= bcast;
    bus      <= bus_near;
    if (rst) begin
      bus_near.kind <= BCAST_IDLE;
      bus.kind      <= BCAST_IDLE;
    end
  end

  // decode this raster's words
  logic                   s1_update, s1_end;
  logic [TIMING_BITS-1:0] s1_timing;
  logic                   s1_first, s1_final;
  logic [15:0]            s1_interval;
  energies_t              s1_energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_update <= 1'b0;
      s1_end    <= 1'b0;
    end else begin
      s1_update <= bus.kind == BCAST_UPDATE    && bus.raster == RASTER_BITS'(RASTER);
      s1_end    <= bus.kind == BCAST_VISIT_END && bus.raster == RASTER_BITS'(RASTER);
    end
    s1_timing   <= bus.timing;
    s1_first    <= bus.first;
    s1_final    <= bus.final_pass;
    s1_interval <= bus.interval;
    s1_energy   <= bus.energy;
  end

  // Give the read port to the update pipeline whenever it holds an update.
  // The scanner only reads between visits, so it is never held for long.
  logic [ADDRESS_BITS-1:0] read_address;

  assign read_busy    = s1_update;
  assign read_address = s1_update ? s1_timing : scan_timing;

  // track the cells this visit finalises
  logic                   tracking;
  logic [TIMING_BITS-1:0] track_first, track_last;
  logic [15:0]            track_interval;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking    <= 1'b0;
      visit_final <= 1'b0;
    end else if (s1_end) begin
      tracking    <= 1'b0;
      visit_final <= tracking;
    end else if (s1_update && s1_final) begin
      tracking <= 1'b1;
    end
    if (s1_update && s1_final) begin
      if (!tracking)
        track_first <= s1_timing;
      track_last     <= s1_timing;
      track_interval <= s1_interval;
    end
    if (s1_end) begin
      final_first    <= track_first;
      final_last     <= track_last;
      final_interval <= track_interval;
    end
  end

  // wait for the block RAM
  logic                   s2_update, s2_end;
  logic [TIMING_BITS-1:0] s2_timing;
  logic                   s2_first;
  energies_t              s2_energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_update <= 1'b0;
      s2_end    <= 1'b0;
    end else begin
      s2_update <= s1_update;
      s2_end    <= s1_end;
    end
    s2_timing <= s1_timing;
    s2_first  <= s1_first;
    s2_energy <= s1_energy;
  end

  // register the read data
  logic                   s3_update, s3_end;
  logic [TIMING_BITS-1:0] s3_timing;
  logic                   s3_first;
  energies_t              s3_energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_update <= 1'b0;
      s3_end    <= 1'b0;
    end else begin
      s3_update <= s2_update;
      s3_end    <= s2_end;
    end
    s3_timing <= s2_timing;
    s3_first  <= s2_first;
    s3_energy <= s2_energy;
  end

  // add with saturation
  logic                                s4_update, s4_end;
  logic [TIMING_BITS-1:0]              s4_timing;
  logic [SEQUENCES-1:0][GRID_BITS-1:0] s4_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_update <= 1'b0;
      s4_end    <= 1'b0;
    end else begin
      s4_update <= s3_update;
      s4_end    <= s3_end;
    end
    s4_timing <= s3_timing;
    for (int s = 0; s < SEQUENCES; s++) begin
      logic [GRID_BITS:0] total;
      total = {1'b0, read_data[s]} + (GRID_BITS+1)'(s3_energy[s]);
      if (s3_first)
        s4_sum[s] <= GRID_BITS'(s3_energy[s]);
      else if (total[GRID_BITS])
        s4_sum[s] <= GRID_MAX;
      else
        s4_sum[s] <= total[GRID_BITS-1:0];
    end
  end

  // Store sequence s, timing t at address t of grid RAM s. The RAMs
  // register their own output, two edges after the address.
  for (genvar s = 0; s < SEQUENCES; s++) begin : g_ram
    grid_ram #(.WIDTH(GRID_BITS), .DEPTH(1 << ADDRESS_BITS)) u_ram (
      .clk           (clk),
      .write_enable  (s4_update),
      .write_address (s4_timing),
      .write_data    (s4_sum[s]),
      .read_address  (read_address),
      .read_data     (read_data[s])
    );
  end

  // retire the visit once its last write is done
  always_ff @(posedge clk) begin
    if (rst)
      visit_done <= 1'b0;
    else
      visit_done <= s4_end;
  end

`ifndef SYNTHESIS
  // check reads against pending writes
  always @(posedge clk) begin
    if (!rst) begin
      if (scan_read && s1_update)
        $error("accumulator %0d: scanner read while an update holds the port", RASTER);
      if (s1_update || scan_read) begin
        logic [TIMING_BITS-1:0] timing;
        timing = s1_update ? s1_timing : scan_timing;
        if ((s2_update && s2_timing == timing) || (s3_update && s3_timing == timing) ||
            (s4_update && s4_timing == timing))
          $error("accumulator %0d: read of timing %0d meets a pending write", RASTER, timing);
      end
      if (s1_update && s1_timing >= TIMING_BITS'(TIMINGS))
        $error("accumulator %0d: timing %0d out of range", RASTER, s1_timing);
      if (s1_update && s1_final && tracking && s1_timing != track_last + 1'b1)
        $error("accumulator %0d: final timings of a visit not consecutive", RASTER);
    end
  end
`endif

endmodule
