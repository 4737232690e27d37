// Report record buffer

module report_buffer
  import scanner_pkg::*;
#(
  parameter int RECORD_WORDS = 251
) (
  // record stream
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic        record_last,
  output logic        record_ready,

  // report payload
  input  logic        clk_eth,
  input  logic        rst_eth,
  output logic        payload_valid,
  output logic [15:0] payload_length,
  output logic [7:0]  payload_data,
  output logic        payload_last,
  input  logic        payload_ready,
  input  logic        payload_sent,

  // status
  output logic [31:0] reports_sent,
  output logic [31:0] records_dropped
);

  // Two slots of 256 words. A record takes words 1 to 255 of its slot, so
  // its length fits in eight bits.
  localparam int SLOT_BITS = 8;

  if (RECORD_WORDS + 1 > (1 << SLOT_BITS)) begin : g_size
    $error("report_buffer: a record of %0d words does not fit its slot", RECORD_WORDS);
  end

  // crossings, each a two-bit Gray count of records
  logic [1:0] commit_gray, free_gray;
  logic       dropped;

  // clk_dp side

  // The record count, its Gray copy and the closing sequence are set only
  // at power-up. A clk_dp reset must never take back a record that clk_eth
  // may already be reading.
  logic [1:0] commit_count, commit_next;
  logic       closing;
  logic [1:0] close_count;

  initial begin
    commit_count = '0;
    commit_gray  = '0;
    closing      = 1'b0;
    close_count  = '0;
  end

  logic [SLOT_BITS:0] offset;
  logic               overflow;
  logic [1:0]         free_gray_dp, free_dp;
  logic               room, accept, store, drop;

  sync_bits #(.WIDTH(2)) sync_free (
    .clk (clk_dp),
    .rst (1'b0),
    .d   (free_gray),
    .q   (free_gray_dp)
  );

  always_ff @(posedge clk_dp)
    free_dp <= 2'(from_gray(gray_t'(free_gray_dp)));

  // Hold a new record back until its slot is free, so a short transmit
  // stall backs up into the report builder instead of losing a report. The
  // drop path stays for a record longer than a slot.
  logic in_record, fits;

  // Register the slot check. It matters only between records, when the
  // record count is still, and free slots only grow, so a value one cycle
  // old is safe.
  always_ff @(posedge clk_dp)
    fits <= 2'(commit_count - free_dp) != 2'd2;

  assign record_ready = !rst_dp && !closing && (in_record || fits);

  always_ff @(posedge clk_dp)
    if (rst_dp || closing) in_record <= 1'b0;
    else if (accept)       in_record <= !record_last;

  assign accept = record_valid && record_ready;
  assign room   = !offset[SLOT_BITS];
  assign store  = accept && !overflow && room;
  assign drop   = accept && record_last && !store;

  // Keep each slot's length in a register, written with the record's last
  // word. The same edge steps the Gray count, so the edge on which eth_tx
  // takes a report's last word also publishes it, and a reset or a stop of
  // clk_dp at any moment leaves clk_eth with whole records only.
  logic [SLOT_BITS-1:0] slot0_length, slot1_length;

  assign commit_next = commit_count + 1'b1;

  always_ff @(posedge clk_dp)
    if (store && record_last) begin
      if (commit_count[0]) slot1_length <= offset[SLOT_BITS-1:0];
      else                 slot0_length <= offset[SLOT_BITS-1:0];
      commit_count <= commit_next;
      commit_gray  <= 2'(to_gray(gray_t'(commit_next)));
    end

  // Close every record with four cycles of ready low, so the registered
  // slot check sees the new record count before the next record, and the
  // drop pulses are spaced for their synchronizer.
  always_ff @(posedge clk_dp) begin
    if (closing) begin
      close_count <= close_count + 1'b1;
      if (close_count == 2'd3) closing <= 1'b0;
    end else if (accept && record_last) begin
      closing     <= 1'b1;
      close_count <= '0;
    end
  end

  // track the record being written, from word 1 of its slot
  always_ff @(posedge clk_dp) begin
    if (closing) begin
      if (close_count == 2'd0) offset <= (SLOT_BITS + 1)'(1);
      overflow <= 1'b0;
    end else if (rst_dp) begin
      offset   <= (SLOT_BITS + 1)'(1);
      overflow <= 1'b0;
    end else if (accept) begin
      if (store) offset   <= offset + 1'b1;
      else       overflow <= 1'b1;
    end
  end

  pulse_sync drop_sync (
    .src_clk   (clk_dp),
    .src_rst   (rst_dp),
    .src_pulse (drop),
    .dst_clk   (clk_eth),
    .dst_rst   (1'b0),
    .dst_pulse (dropped)
  );

  // clk_eth side

  typedef enum logic [2:0] {IDLE, WAIT, LENGTH, FIRST, STREAM} state_t;

  // The sent count and the counters are set only at power-up. A clk_eth
  // reset rewinds the reader to the oldest record not yet sent, which is
  // then sent again.
  logic [1:0]  sent_count, sent_next;
  logic [31:0] report_count, drop_count;

  initial begin
    sent_count   = '0;
    free_gray    = '0;
    report_count = '0;
    drop_count   = '0;
  end

  state_t               state;
  logic [1:0]           commit_gray_eth, commit_eth, read_count;
  logic                 fetch;
  logic [31:0]          ram_word, word;
  logic [SLOT_BITS-1:0] word_addr, record_words, words_left;
  logic [1:0]           byte_index, word_index;
  logic [SLOT_BITS-1:0] read_length;
  logic                 ahead, settled, single_word, long_record, final_word, more_words, byte_last;

  sync_bits #(.WIDTH(2)) sync_commit (
    .clk (clk_eth),
    .rst (1'b0),
    .d   (commit_gray),
    .q   (commit_gray_eth)
  );

  always_ff @(posedge clk_eth)
    commit_eth <= 2'(from_gray(gray_t'(commit_gray_eth)));

  // The last word and the length are written on the edge that publishes
  // the record, and clk_eth reads them only after the count has crossed.
  dual_port_ram #(.ADDR_BITS(SLOT_BITS + 1), .DATA_BITS(32)) ram (
    .write_clk  (clk_dp),
    .write_en   (store),
    .write_addr ({commit_count[0], offset[SLOT_BITS-1:0]}),
    .write_data (record_data),
    .read_clk   (clk_eth),
    .read_en    (fetch),
    .read_addr  ({read_count[0], word_addr}),
    .read_data  (ram_word)
  );

  // Compare the counts a cycle early to keep them out of the fetch. The
  // reader waits one idle cycle after a record or a reset, until the
  // compare has seen the new read count.
  always_ff @(posedge clk_eth) begin
    ahead   <= commit_eth != read_count;
    settled <= !rst_eth && state == IDLE;
  end

  // Leave the reset out of the fetch, which only enables the RAM read and
  // is ignored by the reader while the reset is held.
  always_comb begin
    fetch = 1'b0;
    case (state)
      IDLE:    fetch = ahead && settled;
      FIRST:   fetch = !single_word;
      STREAM:  fetch = payload_ready && byte_last && more_words;
      default: fetch = 1'b0;
    endcase
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      state      <= IDLE;
      read_count <= sent_count;
      word_addr  <= SLOT_BITS'(1);
    end else begin
      if (fetch) word_addr <= word_addr + 1'b1;

      case (state)
        IDLE:
          if (fetch) state <= WAIT;

        WAIT:
          state <= LENGTH;

        LENGTH:
          state <= FIRST;

        FIRST:
          state <= STREAM;

        STREAM:
          if (payload_ready && byte_last && final_word) begin
            read_count <= read_count + 1'b1;
            word_addr  <= SLOT_BITS'(1);
            state      <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end
  end

  assign read_length = read_count[0] ? slot1_length : slot0_length;

  // Keep the reset out of the word and byte counters, so their enables
  // stay shallow. They are loaded again in FIRST before every record.
  always_ff @(posedge clk_eth) begin
    // compare the length with constants only, straight from its register
    if (state == LENGTH) begin
      record_words <= read_length;
      single_word  <= read_length == SLOT_BITS'(1);
      long_record  <= read_length > SLOT_BITS'(2);
    end

    if (state == FIRST) begin
      word           <= ram_word;
      word_index     <= '0;
      byte_index     <= '0;
      byte_last      <= 1'b0;
      words_left     <= record_words - 1'b1;
      final_word     <= single_word;
      more_words     <= long_record;
      payload_length <= 16'(record_words) << 2;
    end else if (state == STREAM && payload_ready) begin
      byte_index <= byte_index + 1'b1;
      byte_last  <= byte_index == 2'd2;
      if (byte_last && !final_word) begin
        word       <= ram_word;
        words_left <= words_left - 1'b1;
        final_word <= words_left == 1;
        more_words <= words_left > 2;
        if (word_index != 2'd2) word_index <= word_index + 1'b1;
      end
    end
  end

  // Free a record only once the MAC has sent it. A clk_eth reset between
  // the last payload byte and the end of the gap sends the report again,
  // with the same sequence number, rather than lose it.
  assign sent_next = sent_count + 1'b1;

  always_ff @(posedge clk_eth) begin
    if (payload_sent && !rst_eth) begin
      sent_count   <= sent_next;
      free_gray    <= 2'(to_gray(gray_t'(sent_next)));
      report_count <= report_count + 1'b1;
    end
    if (dropped) drop_count <= drop_count + 1'b1;
  end

  // Replace word 1 with the report sequence number.
  logic [31:0] out_word;

  assign out_word       = (word_index == 2'd1) ? report_count : word;
  assign payload_valid  = (state == STREAM);

  assign payload_data   = byte_index[1] ? (byte_index[0] ? out_word[7:0]   : out_word[15:8])
                                        : (byte_index[0] ? out_word[23:16] : out_word[31:24]);
  assign payload_last   = (state == STREAM) && final_word && byte_last;

  assign reports_sent    = report_count;
  assign records_dropped = drop_count;

endmodule
