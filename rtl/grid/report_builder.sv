// Report builder

module report_builder
  import scanner_pkg::*;
#(
  parameter int NUM_RASTERS = 20,
  parameter int GROUP_SIZE  = 5,
  parameter int QUEUE_DEPTH = 4,
  parameter int FIFO_DEPTH  = 16
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         interval_valid,
  input  interval_desc_t               interval_desc,
  input  logic                         interval_cancel,
  input  logic [31:0]                  c0,

  input  logic [NUM_RASTERS-1:0]       result_full,
  input  logic [NUM_RASTERS-1:0][31:0] result_data,
  output logic [3:0]                   read_word,
  output logic [NUM_RASTERS-1:0]       release_result,

  output logic                         record_valid,
  output logic [31:0]                  record_data,
  output logic                         record_last,
  input  logic                         record_ready
);

  localparam int GROUPS       = (NUM_RASTERS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int MEMBER_BITS  = $clog2(GROUP_SIZE);
  localparam int HEADER_WORDS = 9;
  localparam int RASTER_WORDS = SEQUENCES + PEAKS;
  localparam int PRODUCT_BITS = GRID_BITS + 15;
  localparam int LIMIT_BITS   = SUM_BITS + 8;
  localparam int DESC_BITS    = $bits(interval_desc_t);
  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);
  localparam int FIFO_BITS    = $clog2(FIFO_DEPTH);

  // queue the interval descriptors
  logic [DESC_BITS-1:0]  queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write, queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_pop;
  logic [QUEUE_DEPTH-1:0] cancelled;
  logic                  head_cancelled;
  interval_desc_t        head;

  assign head = interval_desc_t'(queue[queue_read]);

  always_ff @(posedge clk) begin
    if (interval_valid && !rst)
      queue[queue_write] <= interval_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (interval_valid)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS+1)'(interval_valid) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  // Mark the newest descriptor when a new dwell cuts its interval short.
  // That interval is never ranked, so its descriptor is dropped unreported.
  always_ff @(posedge clk) begin
    if (rst) begin
      cancelled <= '0;
    end else begin
      if (interval_cancel && queue_count != '0)
        cancelled[QUEUE_BITS'(queue_write - 1'b1)] <= 1'b1;
      if (interval_valid)
        cancelled[queue_write] <= 1'b0;
    end
  end

  assign head_cancelled = cancelled[queue_read];

  // Mark a raster taken when it is released and forget the mark once its
  // full flag has dropped, so a stale flag never starts a second report.
  // all_ready is registered from the next values of both flags, because
  // the flags of the tiles are spread over the die.
  logic [NUM_RASTERS-1:0] full_near, full_seen, taken;
  logic                   all_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_near <= '0;
      full_seen <= '0;
      taken     <= '0;
      all_ready <= 1'b0;
    end else begin
      full_near <= result_full;
      full_seen <= full_near;
      taken     <= (taken & full_seen) | release_result;
      all_ready <= &(full_near & ~((taken & full_seen) | release_result));
    end
  end

  // issue one word per clock while the output FIFO has room
  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_HEADER,
    BUILD_RASTERS,
    BUILD_FINISH
  } build_t;

  typedef enum logic [1:0] {
    WORD_NONE,
    WORD_HEADER,
    WORD_SUM,
    WORD_PEAK
  } word_kind_t;

  typedef struct packed {
    word_kind_t             kind;
    logic                   last;
    logic [GROUP_BITS-1:0]  group;
    logic [MEMBER_BITS-1:0] member;
    logic [3:0]             word;
  } tag_t;

  typedef struct packed {
    word_kind_t kind;
    logic       last;
    logic [3:0] word;
  } stage_t;

  build_t                 state;
  logic [RASTER_BITS-1:0] raster;
  logic [GROUP_BITS-1:0]  group;
  logic [MEMBER_BITS-1:0] member;
  logic [3:0]             word;
  logic [FIFO_BITS:0]     credits;
  logic                   issue;
  logic [7:0]             threshold;
  tag_t                   tag_issue;

  assign issue     = (state == BUILD_HEADER || state == BUILD_RASTERS) && credits < (FIFO_BITS+1)'(FIFO_DEPTH);
  assign queue_pop = state == BUILD_FINISH
                     || (state == BUILD_IDLE && queue_count != '0 && head_cancelled);
  assign read_word = tag_issue.word;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= BUILD_IDLE;
      tag_issue.kind <= WORD_NONE;
      release_result <= '0;
    end else begin
      tag_issue.kind <= WORD_NONE;
      release_result <= '0;
      case (state)
        BUILD_IDLE:
          if (queue_count != '0 && !head_cancelled && all_ready)
            state <= BUILD_HEADER;
        BUILD_HEADER:
          if (issue) begin
            tag_issue.kind <= WORD_HEADER;
            if (word == 4'(HEADER_WORDS - 1))
              state <= BUILD_RASTERS;
          end
        BUILD_RASTERS:
          if (issue) begin
            if (word < 4'(SEQUENCES))
              tag_issue.kind <= WORD_SUM;
            else
              tag_issue.kind <= WORD_PEAK;
            if (word == 4'(RASTER_WORDS - 1)) begin
              release_result[raster] <= 1'b1;
              if (raster == RASTER_BITS'(NUM_RASTERS - 1))
                state <= BUILD_FINISH;
            end
          end
        default:
          state <= BUILD_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    tag_issue.group  <= group;
    tag_issue.member <= member;
    tag_issue.word   <= word;
    tag_issue.last   <= state == BUILD_RASTERS && word == 4'(RASTER_WORDS - 1)
                        && raster == RASTER_BITS'(NUM_RASTERS - 1);
    case (state)
      BUILD_IDLE: begin
        raster    <= '0;
        group     <= '0;
        member    <= '0;
        word      <= '0;
        threshold <= head.threshold;
      end
      BUILD_HEADER:
        if (issue)
          word <= word == 4'(HEADER_WORDS - 1) ? '0 : word + 1'b1;
      BUILD_RASTERS:
        if (issue) begin
          if (word == 4'(RASTER_WORDS - 1)) begin
            word   <= '0;
            raster <= raster + 1'b1;
            if (member == MEMBER_BITS'(GROUP_SIZE - 1)) begin
              member <= '0;
              group  <= group + 1'b1;
            end else begin
              member <= member + 1'b1;
            end
          end else begin
            word <= word + 1'b1;
          end
        end
      default: ;
    endcase
  end

  // Follow the result read through the group register of the word address
  // and the three tile registers, to the clock in which result_data holds
  // the word.
  localparam int READ_LATENCY = 4;

  tag_t [READ_LATENCY-1:0] tag_read;
  tag_t                    tag_pick, tag_select;
  // the member index is spent by the group select
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t                    tag_group;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    tag_read   <= {tag_read[READ_LATENCY-2:0], tag_issue};
    tag_pick   <= tag_read[READ_LATENCY-1];
    tag_select <= tag_pick;
    tag_group  <= tag_select;
    if (rst) begin
      tag_read        <= '0;
      tag_pick.kind   <= WORD_NONE;
      tag_select.kind <= WORD_NONE;
      tag_group.kind  <= WORD_NONE;
    end
  end

  // Pick the read raster's word within each group as it arrives, then
  // register the group word twice on its way across the die.
  logic [GROUPS-1:0][31:0] group_pick, group_near, group_data;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] <= '0;
      for (int m = 0; m < GROUP_SIZE; m++) begin
        if (g * GROUP_SIZE + m < NUM_RASTERS && tag_read[READ_LATENCY-1].member == MEMBER_BITS'(m))
          group_pick[g] <= result_data[g * GROUP_SIZE + m];
      end
    end
    group_near <= group_pick;
    group_data <= group_near;
  end

  // take the word, or a header field
  stage_t      tag_e;
  logic [31:0] word_e;

  always_ff @(posedge clk) begin
    tag_e.kind <= tag_group.kind;
    tag_e.last <= tag_group.last;
    tag_e.word <= tag_group.word;
    if (rst)
      tag_e.kind <= WORD_NONE;

    if (tag_group.kind != WORD_HEADER)
      word_e <= group_data[tag_group.group];
    else
      case (tag_group.word)
        4'd0:    word_e <= 32'h5353_0101;
        4'd2:    word_e <= head.dwell;
        4'd3:    word_e <= 32'(head.interval);
        4'd4:    word_e <= head.first_sample;
        4'd5:    word_e <= c0;
        4'd6:    word_e <= head.stamp.seconds;
        4'd7:    word_e <= {head.stamp.valid, head.stamp.holdover, 5'd0, head.stamp.offset};
        4'd8:    word_e <= {16'(NUM_RASTERS), 3'd0, head.bursts, 8'd0};
        default: word_e <= '0;
      endcase
  end

  // Flag a detection when 32000 v > T N_s. The flags are set here rather
  // than in the rankers so that one copy of the arithmetic serves them all.
  // T N_s is summed from shifted copies of N_s in a three-level tree and
  // 32000 v is built from shifts, so no multiplier is used.
  function automatic logic [LIMIT_BITS-1:0] threshold_term(logic [SUM_BITS-1:0] noise, int bit_index);
    return threshold[bit_index] ? LIMIT_BITS'(noise) << bit_index : '0;
  endfunction

  stage_t                               tag_f, tag_g;
  logic [31:0]                          word_f, word_g;
  logic [3:0][LIMIT_BITS-1:0]           pair_f;
  logic [1:0][LIMIT_BITS-1:0]           quad_g;
  logic [PRODUCT_BITS-1:0]              product_f, product_g;
  logic [SEQUENCES-1:0][LIMIT_BITS-1:0] limit;

  always_ff @(posedge clk) begin
    tag_f  <= tag_e;
    tag_g  <= tag_f;
    word_f <= word_e;
    word_g <= word_f;
    if (rst) begin
      tag_f.kind <= WORD_NONE;
      tag_g.kind <= WORD_NONE;
    end

    // multiply by the threshold
    for (int i = 0; i < 4; i++)
      pair_f[i] <= threshold_term(word_e[SUM_BITS-1:0], 2*i) + threshold_term(word_e[SUM_BITS-1:0], 2*i+1);
    quad_g[0] <= pair_f[0] + pair_f[1];
    quad_g[1] <= pair_f[2] + pair_f[3];
    if (tag_g.kind == WORD_SUM)
      limit[tag_g.word[1:0]] <= quad_g[0] + quad_g[1];

    // multiply by 32000 = 2^15 - 2^9 - 2^8
    product_f <= (PRODUCT_BITS'(word_e[GRID_BITS-1:0]) << 15) - (PRODUCT_BITS'(word_e[GRID_BITS-1:0]) << 9);
    product_g <= product_f - (PRODUCT_BITS'(word_f[GRID_BITS-1:0]) << 8);
  end

  // Select the peak's limit a clock ahead of its compare, because the
  // select and the compare's carry chain together miss clk_dp. Sum words
  // write the limits from tag_g, so a peak word in tag_h follows no write
  // and limit_h equals the live limit.
  logic [31:0]             word_h;
  logic [PRODUCT_BITS-1:0] product_h;
  logic [LIMIT_BITS-1:0]   limit_h;
  // the word index is spent by the limit write
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t                  tag_h;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    tag_h     <= tag_g;
    word_h    <= word_g;
    product_h <= product_g;
    limit_h   <= limit[word_g[30:29]];
    if (rst)
      tag_h.kind <= WORD_NONE;
  end

  // flag the peak words
  logic        push;
  logic [32:0] push_data;

  always_ff @(posedge clk) begin
    if (rst)
      push <= 1'b0;
    else
      push <= tag_h.kind != WORD_NONE;
    push_data[32] <= tag_h.last;
    if (tag_h.kind == WORD_PEAK)
      push_data[31:0] <= {LIMIT_BITS'(product_h) > limit_h, word_h[30:0]};
    else
      push_data[31:0] <= word_h;
  end

  // buffer the record words
  logic [32:0]          fifo [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_write, fifo_read;
  logic [FIFO_BITS:0]   fifo_count;
  logic                 pop;

  assign pop          = record_valid && record_ready;
  assign record_valid = fifo_count != '0;
  assign record_data  = fifo[fifo_read][31:0];
  assign record_last  = fifo[fifo_read][32];

  always_ff @(posedge clk) begin
    if (push)
      fifo[fifo_write] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      credits    <= '0;
    end else begin
      if (push)
        fifo_write <= fifo_write + 1'b1;
      if (pop)
        fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + (FIFO_BITS+1)'(push) - (FIFO_BITS+1)'(pop);
      credits    <= credits + (FIFO_BITS+1)'(issue) - (FIFO_BITS+1)'(pop);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && all_ready != &(full_seen & ~taken))
      $error("report_builder: registered all_ready differs from the raster flags");
    if (!rst && interval_valid && queue_count == (QUEUE_BITS+1)'(QUEUE_DEPTH))
      $error("report_builder: interval descriptor queue overflow");
    if (!rst && push && fifo_count == (FIFO_BITS+1)'(FIFO_DEPTH) && !pop)
      $error("report_builder: output FIFO overflow");
  end

  // Compare every peak flag with a reference compare of the same clock, which
  // reads the live limit rather than one selected a clock ahead. The
  // reference limits are whole products of the same threshold, stored from
  // the sum words in the clock in which the limits are stored.
  logic [LIMIT_BITS-1:0]                reference_f, reference_g;
  logic [SEQUENCES-1:0][LIMIT_BITS-1:0] reference_limit;
  logic                                 reference_flag, reference_peak;

  always @(posedge clk) begin
    reference_f <= LIMIT_BITS'(threshold) * LIMIT_BITS'(word_e[SUM_BITS-1:0]);
    reference_g <= reference_f;
    if (tag_g.kind == WORD_SUM)
      reference_limit[tag_g.word[1:0]] <= reference_g;

    reference_peak <= !rst && tag_h.kind == WORD_PEAK;
    reference_flag <= 64'(word_h[GRID_BITS-1:0]) * 64'd32000 > 64'(reference_limit[word_h[30:29]]);
    if (reference_peak && push_data[31] != reference_flag)
      $error("report_builder: peak flag %0d differs from the reference compare", push_data[31]);
  end
`endif

endmodule
