// Peak ranker and result buffer

module ranker
  import scanner_pkg::*;
#(
  parameter int RASTER = 0
) (
  input  logic                               clk,
  input  logic                               rst,

  output logic                               ranker_ready,
  input  logic                               candidate_valid,
  input  logic                               candidate_close,
  input  logic [GRID_BITS-1:0]               candidate_value,
  input  logic [1:0]                         candidate_sequence,
  input  logic [TIMING_BITS-1:0]             candidate_timing,
  input  logic [SEQUENCES-1:0][SUM_BITS-1:0] noise_sum,

  input  logic [3:0]                         read_word,
  input  logic                               release_result,
  output logic                               result_full,
  output logic [31:0]                        result_data
);

  localparam int KEY_BITS   = GRID_BITS + 2 + TIMING_BITS;
  localparam int WORDS      = SEQUENCES + PEAKS;
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);

  // Hold the scanner back while eight entries wait. It has at most five
  // items in flight, so the queue never overflows.
  localparam int FIFO_LIMIT = 8;

  typedef struct packed {
    logic [GRID_BITS-1:0]   value;
    logic [1:0]             sequence_id;
    logic [TIMING_BITS-1:0] timing;
  } peak_t;

  // A close entry of sequence 3 ends the interval. One of sequence 0 comes
  // before an interval's first final visit and empties the slots, because a
  // load that cut the previous interval in its final pass left them filled.
  typedef struct packed {
    logic  close;
    peak_t peak;
  } entry_t;

  // queue the candidates
  entry_t               fifo [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_write, fifo_read;
  logic [FIFO_BITS:0]   fifo_count;
  logic                 push, pop;
  entry_t               push_entry, head;

  assign push                         = candidate_valid;
  assign push_entry.close             = candidate_close;
  assign push_entry.peak.value        = candidate_value;
  assign push_entry.peak.sequence_id  = candidate_sequence;
  assign push_entry.peak.timing       = candidate_timing;
  assign head                         = fifo[fifo_read];
  assign ranker_ready                 = fifo_count < (FIFO_BITS+1)'(FIFO_LIMIT);

  always_ff @(posedge clk) begin
    if (push)
      fifo[fifo_write] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (push)
        fifo_write <= fifo_write + 1'b1;
      if (pop)
        fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + (FIFO_BITS+1)'(push) - (FIFO_BITS+1)'(pop);
    end
  end

  // Rank by value, then the lower sequence, then the lower timing.
  function automatic logic [KEY_BITS-1:0] rank_key(peak_t peak);
    return {peak.value, ~peak.sequence_id, ~peak.timing};
  endfunction

  // Insert by carrying the candidate down the eight slots, one slot per
  // clock, and swapping it with every slot it beats. The displaced peak
  // carries on, so the slots stay sorted, best first.
  typedef enum logic [1:0] {
    RANK_IDLE,
    RANK_INSERT,
    RANK_OUTPUT
  } rank_t;

  rank_t             state;
  logic [3:0]        index;
  logic [2:0]        slot_address;
  logic [PEAKS-1:0]  occupied;
  peak_t             carry;
  logic              carry_valid, carry_close, loaded, load, drop;
  peak_t             slot [PEAKS];
  peak_t             slot_ahead, slot_read;
  logic              ahead_occupied, slot_occupied;
  logic              wins_hold, wins_swap, better;
  logic              slot_write;
  logic [2:0]        slot_write_address;
  peak_t             slot_write_data;
  logic              writing;
  logic [31:0]       write_data;

  // The queue head is copied into the carry a clock before its pop, so the
  // first compare of an insertion starts at a register. A candidate that
  // reaches an empty queue, or follows a drop or a close, therefore waits
  // one clock longer.
  assign load = state == RANK_IDLE && !loaded || state == RANK_INSERT && index == 4'(PEAKS - 1);
  assign pop  = state == RANK_IDLE && loaded;
  assign drop = carry_close && carry.sequence_id != 2'd3;

  // read each slot two clocks ahead of its compare
  always_comb begin
    case (state)
      RANK_IDLE:   slot_address = pop ? 3'd1 : 3'd0;
      RANK_INSERT: slot_address = index == 4'(PEAKS - 1) ? 3'd0 : 3'(index + 4'd2);
      default:     slot_address = 3'(index - 4'd1);
    endcase
  end

  // Write the slot one clock late to keep the compare off the RAM write
  // port. No write reaches the slot being read, and an empty slot reads as
  // zero, which every real peak beats because its value is above zero.
  always_ff @(posedge clk) begin
    slot_write         <= better;
    slot_write_address <= index[2:0];
    slot_write_data    <= carry;
    if (slot_write)
      slot[slot_write_address] <= slot_write_data;
    slot_ahead     <= occupied[slot_address] ? slot[slot_address] : '0;
    ahead_occupied <= occupied[slot_address];
    slot_read      <= slot_ahead;
    slot_occupied  <= ahead_occupied;
  end

  // Compare the next slot a clock early with both carries it can meet, the
  // carry kept and the slot that a swap would take. The swap of this clock
  // picks one, so no compare lies between the carry and its enables.
  always_ff @(posedge clk) begin
    wins_hold <= rank_key(carry) > rank_key(slot_ahead);
    wins_swap <= rank_key(slot_read) > rank_key(slot_ahead);
  end

  assign better = carry_valid && (slot_write ? wins_swap : wins_hold);

  // register the release twice, it comes from across the die
  logic release_near, release_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_near    <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      release_near    <= release_result;
      release_pending <= release_near;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= RANK_IDLE;
      occupied    <= '0;
      result_full <= 1'b0;
    end else begin
      // Mark a slot with its delayed write. The slot is read again no earlier
      // than the next insertion, and a clear below overrides the mark.
      if (slot_write)
        occupied[slot_write_address] <= 1'b1;
      case (state)
        RANK_IDLE:
          if (pop) begin
            if (drop)
              occupied <= '0;
            else if (carry_close)
              state <= RANK_OUTPUT;
            else
              state <= RANK_INSERT;
          end
        RANK_INSERT: begin
          if (index == 4'(PEAKS - 1))
            state <= RANK_IDLE;
        end
        default:
          if (index == 4'(WORDS - 1)) begin
            occupied <= '0;
            state    <= RANK_IDLE;
          end
      endcase
      if (state == RANK_OUTPUT && index == 4'(WORDS - 1))
        result_full <= 1'b1;
      else if (release_pending)
        result_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RANK_IDLE)
      index <= '0;
    else
      index <= index + 1'b1;
    // The peak pushed out of the last slot is dropped, so the carry is
    // free for the next head while the last slot is written.
    if (load) begin
      carry       <= head.peak;
      carry_close <= head.close;
    end else if (better) begin
      carry       <= slot_read;
    end
    if (state == RANK_IDLE)
      carry_valid <= pop && !carry_close;
    else if (load)
      carry_valid <= 1'b0;
    else if (better)
      carry_valid <= slot_occupied;
  end

  // track whether the carry holds the queue head
  always_ff @(posedge clk) begin
    if (rst)
      loaded <= 1'b0;
    else if (load)
      loaded <= fifo_count != '0;
    else if (pop)
      loaded <= 1'b0;
  end

  // Hold the finished interval in a block RAM so that the slots are free
  // for the next one while the report builder reads this one. The address
  // register here and the RAM's own two read registers are the three tile
  // registers that the report builder allows for.
  logic [3:0] read_near;

  assign writing    = state == RANK_OUTPUT;
  assign write_data = index < 4'(SEQUENCES) ? 32'(noise_sum[index[1:0]])
                    : {1'b0, slot_read.sequence_id, slot_read.timing, slot_read.value};

  always_ff @(posedge clk)
    read_near <= read_word;

  dual_port_ram #(
    .ADDR_BITS (9),
    .DATA_BITS (32)
  ) u_result (
    .write_clk  (clk),
    .write_en   (writing),
    .write_addr ({5'd0, index}),
    .write_data (write_data),
    .read_clk   (clk),
    .read_en    (1'b1),
    .read_addr  ({5'd0, read_near}),
    .read_data  (result_data)
  );

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && pop && (carry != head.peak || carry_close != head.close))
      $error("ranker %0d: carry differs from the queue head at its pop", RASTER);
    if (!rst && pop && carry_close && !drop && result_full)
      $error("ranker %0d: interval finished before the last report took its results", RASTER);
    if (!rst && push && fifo_count == (FIFO_BITS+1)'(FIFO_DEPTH))
      $error("ranker %0d: candidate queue overflow", RASTER);
  end
`endif

endmodule
