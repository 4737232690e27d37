// Snapshot readback packets
module readback_packets
  import command_pkg::*;
  import snapshot_pkg::*;
(
  input  logic                 clk_eth,
  input  logic                 rst_eth,
  input  logic                 rst_sram,

  // headers and words from the readback FIFO
  input  logic                  entry_valid,
  input  logic [ENTRY_BITS-1:0] entry,
  output logic                  entry_ready,

  // whole type 0x05 payloads
  output logic                 snap_valid,
  output logic [7:0]           snap_data,
  output logic                 snap_last,
  output logic [15:0]          snap_length,
  input  logic                 snap_ready,

  // a packet is being filled or waits to be sent
  output logic                 busy
);

  localparam logic [7:0] TYPE_SNAPSHOT = 8'h05;
  localparam int         HEADER_BYTES  = 16;

  // Drop a half-filled packet when either side of the readback FIFO is
  // reset, as the FIFO itself is, but keep the whole packets.
  logic fill_reset;

  reset_sync fill_reset_sync (
    .clk     (clk_eth),
    .rst_in  (rst_sram || rst_eth),
    .rst_out (fill_reset)
  );

  packet_header_t slot_header [2];
  logic [10:0]    slot_bytes [2];
  logic [1:0]     slot_full;
  logic           fill_slot, send_slot, fill_full, send_full;

  // Fill a free slot from one header and its words. A word with no header
  // is dropped, and a new header restarts the slot.
  packet_header_t entry_header;
  logic           is_header, fill_start, filling, fill_store, fill_done, fill_one;
  logic [7:0]     fill_index;
  logic [8:0]     fill_left;

  assign entry_header = entry[$bits(packet_header_t)-1:0];
  assign is_header    = entry[ENTRY_HEADER];
  assign entry_ready  = !fill_reset && (!is_header || !fill_full);
  assign fill_start   = entry_valid && entry_ready && is_header;
  assign fill_store   = entry_valid && entry_ready && !is_header && filling;

  // Count the bytes of each packet as its header is stored, so the send
  // side loads its count with no adder.
  always_ff @(posedge clk_eth)
    if (fill_start) begin
      slot_header[fill_slot] <= entry_header;
      slot_bytes[fill_slot]  <= 11'(HEADER_BYTES) + (11'(entry_header.words) << 2) + 11'(entry_header.words);
    end

  always_ff @(posedge clk_eth) begin
    if (fill_reset) begin
      filling    <= 1'b0;
      fill_index <= '0;
    end else if (fill_start) begin
      filling    <= 1'b1;
      fill_index <= '0;
      fill_left  <= entry_header.words;
      fill_one   <= entry_header.words == 9'd1;
    end else if (fill_store) begin
      fill_index <= fill_index + 1'b1;
      fill_left  <= fill_left - 1'b1;
      fill_one   <= fill_left == 9'd2;
      if (fill_one) filling <= 1'b0;
    end
  end

  // Write each word a cycle after it leaves the FIFO, so the FIFO's read
  // register need not sit beside the block RAM. A slot is read no sooner
  // than two cycles after its last word is taken.
  logic                 store_write;
  logic [8:0]           store_address;
  logic [WORD_BITS-1:0] store_word;

  always_ff @(posedge clk_eth) begin
    store_write   <= fill_store;
    store_address <= {fill_slot, fill_index};
    store_word    <= entry[WORD_BITS-1:0];
  end

  // Commit and free the slots. Slots are filled and sent in turn. The fill
  // side and the send side keep flags of their own, and each learns of the
  // other's commit or free through one register, so the send side can sit
  // beside the slot RAM and eth_tx and the fill side beside the readback
  // FIFO, with only those two registers between them. slot_full, the fill
  // side's flags, is set from the commit until the clock after the free,
  // so it covers the send side's.
  logic       send_valid, send_ready, send_last;
  logic       send_done, committed, freed, commit_slot, free_slot;
  logic [1:0] sendable;

  assign fill_done = fill_store && fill_one;
  assign send_done = send_valid && send_ready && send_last;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      committed <= 1'b0;
      freed     <= 1'b0;
    end else begin
      committed <= fill_done;
      freed     <= send_done;
    end
  end

  // Each side keeps its flag of the slot that it uses next in a register
  // of its own, so no slot select sits in front of the FIFO read or the
  // shift load.
  logic [1:0] slot_full_next, sendable_next;
  logic       fill_slot_next, send_slot_next;

  always_comb begin
    slot_full_next = slot_full;
    fill_slot_next = fill_slot;
    if (fill_done) begin
      slot_full_next[fill_slot] = 1'b1;
      fill_slot_next            = !fill_slot;
    end
    if (freed) slot_full_next[free_slot] = 1'b0;

    sendable_next  = sendable;
    send_slot_next = send_slot;
    if (committed) sendable_next[commit_slot] = 1'b1;
    if (send_done) begin
      sendable_next[send_slot] = 1'b0;
      send_slot_next           = !send_slot;
    end
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      slot_full   <= '0;
      fill_slot   <= 1'b0;
      free_slot   <= 1'b0;
      fill_full   <= 1'b0;
      sendable    <= '0;
      send_slot   <= 1'b0;
      commit_slot <= 1'b0;
      send_full   <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      fill_slot <= fill_slot_next;
      fill_full <= slot_full_next[fill_slot_next];
      if (freed) free_slot <= !free_slot;

      sendable  <= sendable_next;
      send_slot <= send_slot_next;
      send_full <= sendable_next[send_slot_next];
      if (committed) commit_slot <= !commit_slot;
    end
  end

  // a byte waits in the payload slices
  logic slices_held;

  // The fill side's flags hold steady while a slot changes from being
  // filled to being full, so busy never drops between them.
  always_ff @(posedge clk_eth) begin
    if (rst_eth) busy <= 1'b0;
    else         busy <= filling || slot_full != '0 || slices_held;
  end

  // Send the header, then five bytes per word from a shift register. The
  // next word is fetched while the current one leaves, so no byte waits.
  packet_header_t       send_header;
  logic                 sending;
  logic [127:0]         shift;
  logic [3:0]           chunk_left;
  logic                 chunk_end;
  logic [10:0]          bytes_left;
  logic [7:0]           fetch_index;
  logic [WORD_BITS-1:0] fetched;
  logic                 fetch;
  logic [15:0]          send_length;

  assign send_header = slot_header[send_slot];
  assign send_valid  = sending;

  // Read the two packet slots of 256 words through the block RAM's output
  // register, because the bare output takes about 5 ns from the clock. A
  // word is fetched two edges before it is needed, and five bytes per word
  // leave time for that.
  dual_port_ram #(.ADDR_BITS(9), .DATA_BITS(WORD_BITS)) slots (
    .write_clk  (clk_eth),
    .write_en   (store_write),
    .write_addr (store_address),
    .write_data (store_word),
    .read_clk   (clk_eth),
    .read_en    (fetch),
    .read_addr  ({send_slot, fetch_index}),
    .read_data  (fetched)
  );

  // Start a packet on start_armed, which holds !sending && send_full,
  // registered from the next values. The data registers ignore the reset,
  // so neither the reset nor the slot flags reach fetch_index and the shift
  // register through more than their own enables.
  logic sending_next, start_armed, step;

  assign sending_next = start_armed || (sending && !(send_ready && send_last));
  assign step         = sending && send_ready && !send_last && chunk_end;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      sending     <= 1'b0;
      start_armed <= 1'b0;
    end else begin
      sending     <= sending_next;
      start_armed <= !sending_next && sendable_next[send_slot_next];
    end
  end

  always_ff @(posedge clk_eth) begin
    fetch <= start_armed || step;

    if (start_armed) begin
      shift       <= {MAGIC, VERSION, TYPE_SNAPSHOT, 32'd0, 11'd0, send_header.address,
                      7'd0, send_header.words, 15'd0, send_header.last};
      chunk_left  <= 4'(HEADER_BYTES);
      chunk_end   <= 1'b0;
      bytes_left  <= slot_bytes[send_slot];
      send_last   <= 1'b0;
      send_length <= 16'(slot_bytes[send_slot]);
      fetch_index <= '0;
    end else if (sending && send_ready) begin
      bytes_left <= bytes_left - 1'b1;
      send_last  <= bytes_left == 11'd2;
      if (step) begin
        shift       <= {4'd0, fetched, 88'd0};
        chunk_left  <= 4'd5;
        chunk_end   <= 1'b0;
        fetch_index <= fetch_index + 1'b1;
      end else if (!send_last) begin
        shift      <= shift << 8;
        chunk_left <= chunk_left - 1'b1;
        chunk_end  <= chunk_left == 4'd2;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_eth)
    if (!rst_eth && start_armed !== (!sending && send_full))
      $error("readback_packets: start_armed differs from a full slot waiting to be sent");
`endif

  // Register the payload twice, because eth_tx sits across the die. Its
  // ready, which eth_tx holds low through a frame-pipeline reset, then
  // reaches only the outer slice, and the shift register and the slot
  // flags take the ready of the inner one, which can sit beside them.
  stream_register_pair #(.WIDTH(24)) send_slices (
    .clk       (clk_eth),
    .rst_near  (rst_eth),
    .rst_far   (rst_eth),
    .in_valid  (send_valid),
    .in_data   ({send_length, shift[127:120]}),
    .in_last   (send_last),
    .in_ready  (send_ready),
    .out_valid (snap_valid),
    .out_data  ({snap_length, snap_data}),
    .out_last  (snap_last),
    .out_ready (snap_ready),
    .held      (slices_held)
  );

endmodule
