// Final grid scanner

module scanner
  import scanner_pkg::*;
#(
  parameter int RASTER = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  visit_done,
  input  logic                                  visit_final,
  input  logic [TIMING_BITS-1:0]                final_first,
  input  logic [TIMING_BITS-1:0]                final_last,
  input  logic [15:0]                           final_interval,

  input  logic                                  read_busy,
  input  logic [SEQUENCES-1:0][GRID_BITS-1:0]   read_data,
  output logic                                  scan_read,
  output logic [TIMING_BITS-1:0]                scan_timing,

  input  logic                                  ranker_ready,
  output logic                                  candidate_valid,
  output logic                                  candidate_close,
  output logic [GRID_BITS-1:0]                  candidate_value,
  output logic [1:0]                            candidate_sequence,
  output logic [TIMING_BITS-1:0]                candidate_timing,
  output logic [SEQUENCES-1:0][SUM_BITS-1:0]    noise_sum,

  output logic                                  tap_valid,
  output logic [15:0]                           tap_interval,
  output logic [1:0]                            tap_sequence,
  output logic [TIMING_BITS-1:0]                tap_timing,
  output logic [GRID_BITS-1:0]                  tap_value
);

  localparam logic [TIMING_BITS-1:0] LAST_TIMING = TIMING_BITS'(TIMINGS - 1);

  // Each visit is scanned sequence by sequence. A pass that reaches timing
  // 1999 is followed by two items that test 1999 and 0, whose neighbours
  // wrap around the interval, and every pass ends with an item that rotates
  // the per-sequence state. A scan from timing 0 is the first final visit of
  // an interval, so it starts with a drop item that clears whatever a cut
  // interval left in the ranker.
  typedef enum logic [2:0] {
    ITEM_IDLE,
    ITEM_CELL,
    ITEM_WRAP_LATE,
    ITEM_WRAP_EARLY,
    ITEM_NEXT,
    ITEM_CLOSE,
    ITEM_DROP
  } item_t;

  typedef struct packed {
    item_t                  kind;
    logic [1:0]             sequence_id;
    logic [TIMING_BITS-1:0] timing;
  } tag_t;

  // issue the items
  item_t                  state;
  logic [1:0]             issue_sequence;
  logic [TIMING_BITS-1:0] issue_timing;
  logic [TIMING_BITS-1:0] range_first, range_last;
  logic [15:0]            interval;
  logic                   advance;

  assign advance     = state != ITEM_IDLE && !read_busy && ranker_ready;
  assign scan_read   = state == ITEM_CELL && advance;
  assign scan_timing = issue_timing;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ITEM_IDLE;
    end else if (state == ITEM_IDLE) begin
      if (visit_done && visit_final && final_first == '0)
        state <= ITEM_DROP;
      else if (visit_done && visit_final)
        state <= ITEM_CELL;
    end else if (advance) begin
      case (state)
        ITEM_DROP:
          state <= ITEM_CELL;
        ITEM_CELL:
          if (issue_timing == range_last) begin
            if (range_last == LAST_TIMING)
              state <= ITEM_WRAP_LATE;
            else
              state <= ITEM_NEXT;
          end
        ITEM_WRAP_LATE:
          state <= ITEM_WRAP_EARLY;
        ITEM_WRAP_EARLY:
          state <= ITEM_NEXT;
        ITEM_NEXT:
          if (issue_sequence == 2'd2)
            state <= ITEM_CLOSE;
          else
            state <= ITEM_CELL;
        default:
          state <= ITEM_IDLE;
      endcase
    end

    if (state == ITEM_IDLE) begin
      issue_sequence <= 2'd0;
      issue_timing   <= final_first;
      range_first    <= final_first;
      range_last     <= final_last;
      interval       <= final_interval;
    end else if (advance) begin
      if (state == ITEM_CELL && issue_timing != range_last)
        issue_timing <= issue_timing + 1'b1;
      if (state == ITEM_NEXT) begin
        issue_sequence <= issue_sequence + 1'b1;
        issue_timing   <= range_first;
      end
    end
  end

  // follow the read latency of two clocks and the word register
  tag_t tag_read, tag_ram, tag_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read.kind <= ITEM_IDLE;
      tag_ram.kind  <= ITEM_IDLE;
      tag_data.kind <= ITEM_IDLE;
    end else begin
      tag_read.kind <= ITEM_IDLE;
      if (advance)
        tag_read.kind <= state;
      tag_ram.kind  <= tag_read.kind;
      tag_data.kind <= tag_ram.kind;
    end
    tag_read.sequence_id <= issue_sequence;
    tag_read.timing      <= issue_timing;
    tag_ram.sequence_id  <= tag_read.sequence_id;
    tag_ram.timing       <= tag_read.timing;
    tag_data.sequence_id <= tag_ram.sequence_id;
    tag_data.timing      <= tag_ram.timing;
  end

  // Register the tagged sequence's word before the compare, because the
  // six grid RAMs of a tile lie along the block RAM rows and their outputs
  // can cross 30 columns or more to reach this logic.
  tag_t                 item;
  logic [GRID_BITS-1:0] value, fresh;

  always_ff @(posedge clk) begin
    case (tag_ram.sequence_id)
      2'd0:    fresh <= read_data[0];
      2'd1:    fresh <= read_data[1];
      default: fresh <= read_data[2];
    endcase
  end

  // Decoded copies of the item's kind, registered beside it, select the
  // compare's operands without a decode in front of the carry chain.
  logic item_cell, item_cell_first, item_cell_second, item_next, data_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      item.kind        <= ITEM_IDLE;
      item_cell        <= 1'b0;
      item_cell_first  <= 1'b0;
      item_cell_second <= 1'b0;
      item_next        <= 1'b0;
      data_cell        <= 1'b0;
    end else begin
      item.kind        <= tag_data.kind;
      item_cell        <= tag_data.kind == ITEM_CELL;
      item_cell_first  <= tag_data.kind == ITEM_CELL && tag_data.timing == '0;
      item_cell_second <= tag_data.kind == ITEM_CELL && tag_data.timing == TIMING_BITS'(1);
      item_next        <= tag_data.kind == ITEM_NEXT;
      data_cell        <= tag_ram.kind == ITEM_CELL;
    end
    item.sequence_id <= tag_data.sequence_id;
    item.timing      <= tag_data.timing;
    value            <= fresh;
  end

  // Keep the state of the three sequences in a ring that turns once per
  // pass, so the sequence being scanned always sits in entry 0. The ring is
  // back at sequence 0 when a scan ends because every scan has three passes.
  // Each entry holds v[t-1], v[0], whether v[t-1] > v[t-2], whether
  // v[0] >= v[1], and the running sum.
  logic [SEQUENCES-1:0][GRID_BITS-1:0] previous, first_value;
  logic [SEQUENCES-1:0]                rising, early_peak;
  logic [SEQUENCES-1:0][SUM_BITS-1:0]  running_sum;
  logic                                greater;

  // Each item compares one value with the previous one: a cell its own
  // value, a wrap item the pass's first value. The compare is made a clock
  // ahead, on the entries that the item in front leaves behind: a cell item
  // makes its value the previous one (and at timing 0 the first one too),
  // and a next item turns the ring.
  logic [GRID_BITS-1:0] next_previous, next_first, next_operand;

  always_comb begin
    next_previous = previous[0];
    next_first    = first_value[0];
    if (item_cell) begin
      next_previous = value;
      if (item_cell_first) next_first = value;
    end else if (item_next) begin
      next_previous = previous[1];
      next_first    = first_value[1];
    end
    next_operand = data_cell ? fresh : next_first;
  end

  always_ff @(posedge clk) greater <= next_operand > next_previous;

  // The ring's enables come from the decoded flags as well, because they
  // drive about 200 flip-flops of the ring.
  always_ff @(posedge clk) begin
    if (item_next) begin
      previous    <= {previous[0], previous[2:1]};
      first_value <= {first_value[0], first_value[2:1]};
      rising      <= {rising[0], rising[2:1]};
      early_peak  <= {early_peak[0], early_peak[2:1]};
      running_sum <= {running_sum[0], running_sum[2:1]};
    end else if (item_cell) begin
      previous[0] <= value;
      rising[0]   <= greater;
      if (item_cell_first) begin
        first_value[0] <= value;
        running_sum[0] <= SUM_BITS'(value);
      end else begin
        running_sum[0] <= running_sum[0] + SUM_BITS'(value);
      end
      if (item_cell_second)
        early_peak[0] <= !greater;
    end
  end

  assign noise_sum = running_sum;

  // Find circular local maxima. The close item carries sequence 3 and the
  // drop item sequence 0, which is how the ranker tells them apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_close <= 1'b0;
    end else begin
      case (item.kind)
        ITEM_CELL:
          candidate_valid <= item.timing >= TIMING_BITS'(2) && rising[0] && !greater;
        ITEM_WRAP_LATE:
          candidate_valid <= rising[0] && !greater;
        ITEM_WRAP_EARLY:
          candidate_valid <= greater && early_peak[0];
        ITEM_CLOSE:
          candidate_valid <= range_last == LAST_TIMING;
        ITEM_DROP:
          candidate_valid <= 1'b1;
        default:
          candidate_valid <= 1'b0;
      endcase
      candidate_close <= item.kind == ITEM_CLOSE || item.kind == ITEM_DROP;
    end
    candidate_sequence <= item.sequence_id;
    if (item.kind == ITEM_WRAP_EARLY) begin
      candidate_value  <= first_value[0];
      candidate_timing <= '0;
    end else if (item.kind == ITEM_WRAP_LATE) begin
      candidate_value  <= previous[0];
      candidate_timing <= LAST_TIMING;
    end else begin
      candidate_value  <= previous[0];
      candidate_timing <= item.timing - 1'b1;
    end
  end

  // drive the testbench tap
  assign tap_valid    = item.kind == ITEM_CELL;
  assign tap_interval = interval;
  assign tap_sequence = item.sequence_id;
  assign tap_timing   = item.timing;
  assign tap_value    = value;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && visit_done && visit_final && state != ITEM_IDLE)
      $error("scanner %0d: visit retired before the previous scan finished", RASTER);
    if (!rst && (item_cell != (item.kind == ITEM_CELL) || item_next != (item.kind == ITEM_NEXT)
                 || item_cell_first != (item.kind == ITEM_CELL && item.timing == '0)
                 || item_cell_second != (item.kind == ITEM_CELL && item.timing == TIMING_BITS'(1))
                 || data_cell != (tag_data.kind == ITEM_CELL)))
      $error("scanner %0d: a decoded item flag disagrees with the item", RASTER);
  end
`endif

endmodule
