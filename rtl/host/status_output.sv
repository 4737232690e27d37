// Dwell status payloads into clk_eth
module status_output
  import dwell_pkg::*;
(
  // packet words from clk_ref
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        write,
  input  logic [31:0] write_word,
  output logic        room,

  // payload bytes to eth_tx
  input  logic        clk_eth,
  // power-up reset only, so the read side keeps its words through the
  // resets of eth_tx
  input  logic        rst_eth,
  // a copy of rst_eth, equal to it in every cycle, for the outer slice
  // beside eth_tx, so that rst_eth stays within the read side
  input  logic        rst_send,
  output logic        status_valid,
  output logic [7:0]  status_data,
  output logic        status_last,
  input  logic        status_ready,
  output logic [15:0] status_length
);

  localparam int ADDR_BITS = 5;
  localparam int DEPTH     = 1 << ADDR_BITS;

  // Either reset empties the buffer, and both come only at power-up. A
  // reset of eth_tx holds status_ready low, so the words, the byte position
  // and the bytes in the slices wait and the packet goes on after it.
  logic                 full, word_valid, pop;
  logic [ADDR_BITS:0]   write_count, waiting;
  logic [31:0]          word;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .DATA_BITS (32),
    .ADDR_BITS (ADDR_BITS),
    .FWFT      (1'b1)
  ) packets (
    .wr_clk         (clk_ref),
    .wr_rst         (rst_ref),
    .wr_en          (write),
    .wr_data        (write_word),
    .wr_full        (full),
    .wr_almost_full (),
    .wr_count       (write_count),
    .rd_clk         (clk_eth),
    .rd_rst         (rst_eth),
    .rd_en          (pop),
    .rd_data        (word),
    .rd_valid       (word_valid),
    .rd_count       (waiting)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register the room for a whole packet. It may miss the word written in
  // the cycle before, so it keeps one word in hand.
  always_ff @(posedge clk_ref)
    if (rst_ref) room <= 1'b0;
    else         room <= !full && write_count < (ADDR_BITS + 1)'(DEPTH - PACKET_WORDS);

  // position in the packet
  logic [3:0] word_index;
  logic [1:0] byte_index;
  logic       started, whole, settled, accept;

  // Start a packet only once all of its words are waiting. The count is
  // registered to keep the Gray decode off the ready path, so it is trusted
  // only when the last cycle fetched no word.
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      whole   <= 1'b0;
      settled <= 1'b0;
    end else begin
      whole   <= waiting >= (ADDR_BITS + 1)'(PACKET_WORDS - 1);
      settled <= word_valid && !pop;
    end
  end

  // A word is popped with its last byte. That byte is never the first of a
  // packet, so the pop needs neither the start rule nor the decode of the
  // byte index: a registered flag marks the last byte, and the FIFO's fetch
  // sees only registers through one gate. The pop leaves out rst_eth, whose
  // net spans the Ethernet side, because the FIFO's read-side reset follows
  // rst_eth and clears word_valid.
  logic       last_byte;
  logic       offer_valid, offer_last, offer_ready;
  logic [7:0] offer_data;

  assign started     = word_index != '0 || byte_index != '0;
  assign offer_valid = !rst_eth && word_valid && (started || (whole && settled));
  assign accept      = offer_valid && offer_ready;
  assign pop         = last_byte && word_valid && offer_ready;
  assign offer_last  = word_index == 4'(PACKET_WORDS - 1) && byte_index == 2'd3;

  // send the most significant byte first
  assign offer_data    = word[{2'd3 - byte_index, 3'd0} +: 8];
  assign status_length = 16'(4 * PACKET_WORDS);

  // Register the payload twice, because eth_tx may sit across the die. Its
  // ready, which eth_tx holds low through its resets, reaches only the outer
  // slice; the byte counters and the FIFO's fetch beside the FIFO take the
  // ready of the inner one. The valid falls with the reset, as eth_tx
  // expects of every source; the outer slice and that gate take rst_send,
  // a copy of rst_eth, so that rst_eth stays on the read side.
  logic slice_valid;

  assign status_valid = slice_valid && !rst_send;

  /* verilator lint_off PINCONNECTEMPTY */
  stream_register_pair #(.WIDTH(8)) send_slices (
    .clk       (clk_eth),
    .rst_near  (rst_eth),
    .rst_far   (rst_send),
    .in_valid  (offer_valid),
    .in_data   (offer_data),
    .in_last   (offer_last),
    .in_ready  (offer_ready),
    .out_valid (slice_valid),
    .out_data  (status_data),
    .out_last  (status_last),
    .out_ready (status_ready),
    .held      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      word_index <= '0;
      byte_index <= '0;
      last_byte  <= 1'b0;
    end else if (accept) begin
      byte_index <= byte_index + 2'd1;
      last_byte  <= byte_index == 2'd2;
      if (offer_last) word_index <= '0;
      else if (pop)    word_index <= word_index + 4'd1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_eth)
    if (!rst_eth && (last_byte != (byte_index == 2'd3) || pop != (accept && byte_index == 2'd3)))
      $error("status_output: the last-byte flag or the pop disagrees with the byte index");
`endif

endmodule
