// Transmit packet buffer

module packet_buffer #(
  parameter int ADDR_BITS = 11
) (
  input  logic                 clk,
  input  logic                 rst,

  // payload in, with or without gaps
  input  logic                 in_valid,
  input  logic [7:0]           in_data,
  input  logic                 in_last,
  output logic                 in_ready,
  output logic                 stored,

  // payload out, gapless once started
  output logic                 out_valid,
  output logic [7:0]           out_data,
  output logic                 out_last,
  output logic [ADDR_BITS:0]   out_index,
  output logic [15:0]          out_length,
  input  logic                 out_ready,
  input  logic                 sent
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // The stored packet and the write position are set only at power-up. A
  // clk_eth reset stalls the writer and sends the stored packet again.
  logic               full, single, full_next;
  logic [ADDR_BITS:0] write_addr, length, before_last;

  initial begin
    full        = 1'b0;
    single      = 1'b0;
    write_addr  = '0;
    length      = '0;
    before_last = '0;
  end

  assign in_ready = !rst && !full;

  always_comb begin
    full_next = full;
    if (in_valid && in_ready && in_last) full_next = 1'b1;
    else if (sent && !rst)               full_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    stored <= 1'b0;
    full   <= full_next;
    if (in_valid && in_ready) begin
      if (in_last) begin
        single      <= write_addr == '0;
        length      <= write_addr + 1'b1;
        before_last <= write_addr - 1'b1;
        write_addr  <= '0;
        stored      <= 1'b1;
      end else begin
        write_addr <= write_addr + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (in_valid && in_ready && !in_last && write_addr == (ADDR_BITS + 1)'(DEPTH - 1))
      $error("packet_buffer: payload longer than %0d bytes", DEPTH);
`endif

  // read the stored packet once per start
  logic                 started, started_next, start_armed, start, read_en, stop;
  logic [ADDR_BITS-1:0] read_addr;
  logic [7:0]           read_q, word_data;
  logic                 word_valid, word_ready, word_last;
  logic [ADDR_BITS:0]   word_addr;

  // Read every cycle and let the reader count which reads are its own,
  // which keeps the reader's compares off the RAM's enable. A packet is read
  // only once it is whole, so there is no collision logic.
  //
  // Leave the reset out of the write enable. A byte written during a reset
  // lands at the write address, which does not move and is written again by
  // the next byte taken, and a full buffer takes no write.
  dual_port_ram #(.ADDR_BITS(ADDR_BITS), .DATA_BITS(8)) ram (
    .write_clk  (clk),
    .write_en   (in_valid && !full),
    .write_addr (write_addr[ADDR_BITS-1:0]),
    .write_data (in_data),
    .read_clk   (clk),
    .read_en    (1'b1),
    .read_addr  (read_addr),
    .read_data  (read_q)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{read_en, word_addr, word_last};
  /* verilator lint_on UNUSEDSIGNAL */

  // Start on start_armed, which holds full && !started, registered from the
  // next values, so that the start reaches the reader and the last-byte flag
  // from a flop beside them and not from the far end of the buffer.
  initial start_armed = 1'b0;

  assign started_next = !(rst || sent) && (started || full);

  always_ff @(posedge clk) begin
    started     <= started_next;
    start_armed <= full_next && !started_next;
  end

  ram_reader #(.ADDR_BITS(ADDR_BITS), .DATA_BITS(8)) reader (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .start_addr ('0),
    .limit      (length),
    .stop       (stop),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_q),
    .out_valid  (word_valid),
    .out_data   (word_data),
    .out_addr   (word_addr),
    .out_ready  (word_ready)
  );

  // Leave sent out of the start. It clears full in the same cycle, and no
  // packet can be sent while it is stored but not yet started.
  assign start = start_armed && !rst;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (sent && full && !started) $error("packet_buffer: packet sent before it was read");
    if (start_armed !== (full && !started))
      $error("packet_buffer: start_armed differs from a stored packet not yet started");
  end
`endif

  // Register the reader's output, so the consumer sees only flops.
  stream_slice slice (
    .clk       (clk),
    .rst       (rst || start),
    .in_valid  (word_valid),
    .in_data   (word_data),
    .in_last   (1'b0),
    .in_ready  (word_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (word_last),
    .out_ready (out_ready)
  );

  // Count the bytes handed out and flag the last one a cycle ahead, because
  // the address compare behind the reader's queue is too slow for stop. The
  // count is compared with the index before the last, so no adder sits
  // ahead of the compare.
  logic take;

  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (start) begin
      out_index <= '0;
      out_last  <= single;
    end else if (take) begin
      out_index <= out_index + 1'b1;
      out_last  <= (out_index == before_last);
    end
  end

  assign out_length = 16'(length);
  assign stop       = take && out_last;

endmodule
