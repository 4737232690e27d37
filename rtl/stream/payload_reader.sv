// Stream payload serializer

module payload_reader #(
  parameter int HEADER_WORDS = 4,
  parameter int LANES        = 1,
  parameter int OFFSET_BITS  = 8
) (
  input  logic                            clk,
  input  logic                            rst,

  // one packet: header words, then LANES words per entry
  input  logic                            start,
  input  logic [HEADER_WORDS-1:0][31:0]   header,
  input  logic [OFFSET_BITS-1:0]          first_offset,
  input  logic [OFFSET_BITS:0]            entries,
  input  logic [15:0]                     length,
  output logic                            busy,
  output logic                            done,

  // entry reads, data two cycles after the fetch strobe
  output logic                            fetch,
  output logic [OFFSET_BITS-1:0]          fetch_offset,
  input  logic [LANES-1:0][31:0]          entry,

  // payload
  output logic                            out_valid,
  output logic [7:0]                      out_data,
  output logic                            out_last,
  input  logic                            out_ready,
  output logic [15:0]                     out_length
);

  localparam int                   LANE_BITS   = $clog2(LANES + 1);
  localparam int                   HEADER_BITS = $clog2(HEADER_WORDS);
  localparam logic [LANE_BITS-1:0] LAST_LANE   = LANE_BITS'(LANES - 1);

  // The word after the current one waits in a register, and each entry is
  // fetched at the shift before its first word is needed. A shift comes at
  // most every four cycles, which covers the three cycles of the fetch.
  logic                          reader_valid, reader_last, reader_ready;
  logic [15:0]                   reader_length;
  logic [31:0]                   current, upcoming;
  logic [HEADER_WORDS-3:0][31:0] header_rest;
  logic [HEADER_BITS-1:0]        header_left;
  logic [LANE_BITS-1:0]          lane;
  logic [OFFSET_BITS:0]          fetches_left;
  // fetches_left != 0, registered, so the fetch decision stays short
  logic                          fetches_any;
  logic [1:0]                    byte_index;
  logic [15:0]                   remaining;
  logic                          accept, fetch_now;

  // The last byte of a word is flagged a clock ahead, so the ready reaches
  // the wide enables of current, upcoming and header_rest through one
  // shallow LUT and not through the byte and header counts.
  logic                          word_end, header_due, fetch_due;
  logic                          load;

  // offer nothing in the first cycle of a reset
  assign reader_valid = busy && !rst;
  assign accept       = reader_valid && reader_ready;
  assign done         = accept && reader_last;
  assign load         = start && !busy;

  // choose the word to queue at a shift, and fetch the next entry
  logic [31:0] queued;

  always_comb begin
    fetch_now = 1'b0;
    queued    = entry[0];
    if (header_left != '0) begin
      queued    = header_rest[0];
      fetch_now = header_left == 1 && fetches_any;
    end else begin
      for (int k = 0; k < LANES; k++)
        if (lane == LANE_BITS'(k)) queued = entry[k];
      fetch_now = lane == LAST_LANE && fetches_any;
    end
  end

  always_ff @(posedge clk) begin
    fetch <= 1'b0;
    if (fetch) fetch_offset <= fetch_offset + 1'b1;

    if (rst) begin
      busy          <= 1'b0;
      reader_last   <= 1'b0;
      reader_length <= '0;
      byte_index    <= '0;
      word_end      <= 1'b0;
      header_due    <= 1'b0;
      fetch_due     <= 1'b0;
    end else if (load) begin
      busy          <= 1'b1;
      current       <= header[0];
      upcoming      <= header[1];
      header_rest   <= header[HEADER_WORDS-1:2];
      header_left   <= HEADER_BITS'(HEADER_WORDS - 2);
      lane          <= '0;
      fetches_left  <= entries;
      fetches_any   <= entries != '0;
      fetch_offset  <= first_offset;
      byte_index    <= '0;
      word_end      <= 1'b0;
      header_due    <= 1'b0;
      fetch_due     <= 1'b0;
      remaining     <= length;
      reader_last   <= length == 16'd1;
      reader_length <= length;
    end else if (accept) begin
      byte_index  <= byte_index + 1'b1;
      remaining   <= remaining - 1'b1;
      reader_last <= remaining == 16'd2;
      if (reader_last) busy <= 1'b0;

      // Look ahead to the last byte of the word. The header count, the lane
      // and the fetch count move only at a shift, so they already hold the
      // values that the next shift will see.
      word_end   <= byte_index == 2'd2;
      header_due <= byte_index == 2'd2 && header_left != '0;
      fetch_due  <= byte_index == 2'd2 && fetch_now;

      if (word_end) begin
        current  <= upcoming;
        upcoming <= queued;
      end else begin
        current <= {current[23:0], current[31:24]};
      end

      // Rotate rather than shift in zeros, which yosys would map to the
      // flops' set/reset input, with its longer setup, on the ready path.
      if (header_due) begin
        header_left <= header_left - 1'b1;
        header_rest <= ((HEADER_WORDS - 2) * 32)'({header_rest[0], header_rest} >> 32);
      end else if (word_end) begin
        lane <= lane == LAST_LANE ? '0 : lane + 1'b1;
      end

      if (fetch_due) begin
        fetch        <= 1'b1;
        fetches_left <= fetches_left - 1'b1;
        fetches_any  <= fetches_left != (OFFSET_BITS + 1)'(1);
      end
    end
  end

  // Register the payload twice, so the stream's ready, which eth_tx closes
  // with its resets, reaches only the outer slice, and the ready that the
  // reader's counters take comes from a slice that can sit beside them.
  logic slice_valid;

  /* verilator lint_off PINCONNECTEMPTY */
  stream_register_pair #(.WIDTH(24)) out_slices (
    .clk       (clk),
    .rst_near  (rst),
    .rst_far   (rst),
    .in_valid  (reader_valid),
    .in_data   ({reader_length, current[31:24]}),
    .in_last   (reader_last),
    .in_ready  (reader_ready),
    .out_valid (slice_valid),
    .out_data  ({out_length, out_data}),
    .out_last  (out_last),
    .out_ready (out_ready),
    .held      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_valid = slice_valid && !rst;

`ifndef SYNTHESIS
  // fetches_any stands for fetches_left != 0 while a packet is read
  always @(posedge clk)
    if (!rst && busy && fetches_any != (fetches_left != '0))
      $error("payload_reader: fetches_any disagrees with fetches_left");

  // the registered flags match the counts they stand for in every clock
  always @(posedge clk)
    if (!rst && (word_end !== (byte_index == 2'd3)
                 || header_due !== (byte_index == 2'd3 && header_left != '0)
                 || fetch_due !== (byte_index == 2'd3 && fetch_now)))
      $error("payload_reader: word end flags differ from the byte index");
`endif

endmodule
