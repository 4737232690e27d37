// Search engine
module search_engine
  import scanner_pkg::*;
  import search_pkg::*;
#(
  parameter int          NUM_RASTERS = 20,
  parameter logic [31:0] FRAME_START = '0
) (
  input  logic              clk,
  input  logic              rst,
  // the dwell timer's own copy of rst, equal to it in every clock
  input  logic              rst_timer,

  input  logic              subband_valid,
  // subband.last is read through its copy timer_last
  /* verilator lint_off UNUSEDSIGNAL */
  input  subband_t          subband,
  /* verilator lint_on UNUSEDSIGNAL */
  input  stamp_t            subband_tag,
  // copies of subband_valid and subband.last, registered beside the timer
  input  logic              timer_valid,
  input  logic              timer_last,

  input  logic              dwell_load,
  input  dwell_settings_t   dwell_settings,

  output bcast_t            bcast,

  output logic              interval_valid,
  output interval_desc_t    interval_desc,
  output logic              interval_cancel,

  output logic              dwell_started,
  output logic [31:0]       start_dwell,
  output logic [31:0]       start_sample,
  output logic              dwell_ended,
  output logic [31:0]       end_dwell,
  output logic [31:0]       end_sample,
  output logic [15:0]       end_complete,
  output logic              first_issue,
  output logic              end_issue
);

  // dwell timer
  logic [3:0]   requant_shift;
  logic [9:0]   write_address;
  logic         block_end;
  block_desc_t  block_desc;

  dwell_timer #(.FRAME_START(FRAME_START)) u_timer (
    .clk            (clk),
    .rst            (rst_timer),
    .word_valid     (timer_valid),
    .word_last      (timer_last),
    .word_tag       (subband_tag),
    .dwell_load     (dwell_load),
    .dwell_settings (dwell_settings),
    .requant_shift  (requant_shift),
    .write_address  (write_address),
    .block_end      (block_end),
    .block_desc     (block_desc),
    .interval_valid (interval_valid),
    .interval_desc  (interval_desc),
    .interval_cancel (interval_cancel),
    .dwell_started  (dwell_started),
    .start_dwell    (start_dwell),
    .start_sample   (start_sample),
    .dwell_ended    (dwell_ended),
    .end_dwell      (end_dwell),
    .end_sample     (end_sample),
    .end_complete   (end_complete),
    .first_issue    (first_issue),
    .end_issue      (end_issue)
  );

  // requantizer
  logic        stored_valid;
  logic [15:0] stored_word;
  logic [4:0]  stored_raster;
  logic [9:0]  stored_address;
  logic        stored_block_end;

  requantizer #(.SIDE_BITS(16)) u_requantizer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (subband_valid),
    .in_i      (subband.i),
    .in_q      (subband.q),
    .shift     (requant_shift),
    .in_side   ({subband.raster, write_address, block_end}),
    .out_valid (stored_valid),
    .out_word  (stored_word),
    .out_side  ({stored_raster, stored_address, stored_block_end})
  );

  // start the round once the block's last word is in RAM
  logic       round_start;
  logic [9:0] last_address;

  always_ff @(posedge clk) begin
    if (rst) round_start <= 1'b0;
    else     round_start <= stored_valid && stored_block_end;
    last_address <= stored_address;
  end

  // visit scheduler
  logic       read_enable;
  logic [9:0] read_address;
  logic [4:0] read_raster;
  logic       visit_start, visit_sample, visit_end, visiting;

  visit_scheduler #(.NUM_RASTERS(NUM_RASTERS)) u_scheduler (
    .clk          (clk),
    .rst          (rst),
    .round_start  (round_start),
    .last_address (last_address),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_raster  (read_raster),
    .visit_start  (visit_start),
    .visit_sample (visit_sample),
    .visit_end    (visit_end),
    .busy         (visiting)
  );

  // sample buffers, one per raster
  logic [NUM_RASTERS-1:0][15:0] read_data;

  for (genvar r = 0; r < NUM_RASTERS; r++) begin : g_buffer
    sample_buffer u_buffer (
      .clk           (clk),
      .write_enable  (stored_valid && stored_raster == 5'(r)),
      .write_address (stored_address),
      .write_data    (stored_word),
      .read_enable   (read_enable && read_raster == 5'(r)),
      .read_address  (read_address),
      .read_data     (read_data[r])
    );
  end

  // Select the visited raster in two registered steps, one of four buffers
  // and then one group, because the buffers lie apart along the block RAM
  // rows and a single wide mux crossed the die.
  localparam int GROUPS = (NUM_RASTERS + 3) / 4;

  logic [2:0][4:0]         data_raster;
  logic [GROUPS-1:0][15:0] group_data;
  logic [15:0]             selected;

  always_ff @(posedge clk) begin
    data_raster <= {data_raster[1:0], read_raster};

    for (int g = 0; g < GROUPS; g++)
      for (int m = 0; m < 4; m++)
        if (g * 4 + m < NUM_RASTERS && data_raster[1][1:0] == 2'(m)) group_data[g] <= read_data[g * 4 + m];

    for (int g = 0; g < GROUPS; g++)
      if (data_raster[2][4:2] == 3'(g)) selected <= group_data[g];
  end

  // delay line and the three lanes
  logic [127:0][15:0]                   taps;
  logic [SEQUENCES-1:0][ENERGY_BITS-1:0] energy;

  delay_line u_delay (
    .clk    (clk),
    .sample (selected),
    .taps   (taps)
  );

  for (genvar s = 0; s < SEQUENCES; s++) begin : g_lane
    search_lane #(.SEQUENCE(s)) u_lane (
      .clk          (clk),
      .taps         (taps),
      .energy_shift (block_desc.energy_shift),
      .energy       (energy[s])
    );
  end

  // carry the visit markers alongside the data
  localparam int DEPTH = READ_LATENCY + LANE_LATENCY;

  logic [DEPTH-1:0] start_pipe, sample_pipe, end_pipe;
  logic [DEPTH-1:0][4:0] raster_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe  <= '0;
      sample_pipe <= '0;
      end_pipe    <= '0;
    end else begin
      start_pipe  <= {start_pipe[DEPTH-2:0], visit_start};
      sample_pipe <= {sample_pipe[DEPTH-2:0], visit_sample};
      end_pipe    <= {end_pipe[DEPTH-2:0], visit_end};
    end
    raster_pipe <= {raster_pipe[DEPTH-2:0], read_raster};
  end

  logic       out_start, out_sample, out_end;
  logic [4:0] out_raster;

  assign out_start  = start_pipe[DEPTH-1];
  assign out_sample = sample_pipe[DEPTH-1];
  assign out_end    = end_pipe[DEPTH-1];
  assign out_raster = raster_pipe[DEPTH-1];

  // timing, update and interval of each output
  logic [8:0]  position;
  logic [10:0] timing;
  logic [3:0]  update;
  logic [15:0] interval;
  logic        timing_wrap, update_wrap, in_dwell;

  // last update index, fixed for a round
  logic [4:0] last_update;

  always_ff @(posedge clk) last_update <= block_desc.bursts - 5'd1;

  assign timing_wrap = timing == 11'(TIMINGS - 1);
  assign update_wrap = timing_wrap && 5'(update) == last_update;
  assign in_dwell    = block_desc.active && position < block_desc.end_position;

  always_ff @(posedge clk) begin
    if (out_start) begin
      position <= '0;
      timing   <= block_desc.timing;
      update   <= block_desc.update;
      interval <= block_desc.interval;
    end else if (out_sample) begin
      position <= position + 9'd1;
      timing   <= timing_wrap ? '0 : timing + 11'd1;
      update   <= update_wrap ? '0 : (timing_wrap ? update + 4'd1 : update);
      interval <= update_wrap ? interval + 16'd1 : interval;
    end
  end

  // Register every field of an output once before the broadcast word is
  // formed, so the visit position compare and the counters drive only
  // these registers and never the word's clear.
  logic                                  emit_sample, emit_end, emit_dwell, emit_first, emit_final;
  logic [4:0]                            emit_raster;
  logic [10:0]                           emit_timing;
  logic [3:0]                            emit_update;
  logic [15:0]                           emit_interval;
  logic [SEQUENCES-1:0][ENERGY_BITS-1:0] emit_energy;

  always_ff @(posedge clk) begin
    emit_sample   <= !rst && out_sample;
    emit_end      <= !rst && out_end;
    emit_dwell    <= in_dwell;
    emit_first    <= update == '0;
    emit_final    <= 5'(update) == last_update;
    emit_raster   <= out_raster;
    emit_timing   <= timing;
    emit_update   <= update;
    emit_interval <= interval;
    emit_energy   <= energy;
  end

  // Form the broadcast word. Only the kind is cleared, and the fields load
  // every cycle, because a consumer reads them only with the kind. A clear on
  // every field put the visit logic on their set/reset inputs across the die.
  bcast_t word;

  always_ff @(posedge clk) begin
    if (rst)                            word.kind <= BCAST_IDLE;
    else if (emit_sample && emit_dwell) word.kind <= BCAST_UPDATE;
    else if (emit_end)                  word.kind <= BCAST_VISIT_END;
    else                                word.kind <= BCAST_IDLE;
  end

  always_ff @(posedge clk) begin
    word.raster     <= emit_raster;
    word.timing     <= emit_timing;
    word.update     <= emit_update;
    word.first      <= emit_first;
    word.final_pass <= emit_final;
    word.interval   <= emit_interval;
    word.energy     <= emit_energy;
  end

  // send the word through one more plain register towards the grid array
  always_ff @(posedge clk) begin
    bcast <= word;
    if (rst) bcast.kind <= BCAST_IDLE;
  end

`ifndef SYNTHESIS
  // the visits of a block must have left the pipeline before the next block is handed over
  always @(posedge clk) begin
    if (!rst && block_end && (visiting || (|sample_pipe) || (|end_pipe)))
      $error("search_engine: block handed over while the last round is still in flight");
  end
`endif

endmodule
