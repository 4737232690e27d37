// Receive frame FIFO

module rx_frame_fifo
  import scanner_pkg::*;
#(
  parameter int ADDR_BITS = 11
) (
  // MAC receive
  input  logic                 clk_rx,
  input  logic                 rst_rx,
  input  logic                 in_valid,
  input  logic [7:0]           in_data,
  input  logic                 in_last,
  input  logic                 in_good,

  // parser
  input  logic                 clk_eth,
  input  logic                 rst_eth,
  output logic [ADDR_BITS:0]   committed,
  input  logic [ADDR_BITS:0]   free_ptr,
  input  logic                 read_start,
  input  logic [ADDR_BITS:0]   read_addr,
  input  logic                 read_stop,
  output logic                 out_valid,
  output logic [7:0]           out_data,
  output logic                 out_end,
  output logic [ADDR_BITS:0]   out_addr,
  input  logic                 out_ready,

  // frames lost because the FIFO was full
  output logic                 overflow
);

  localparam int DEPTH = 1 << ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;

  if (ADDR_BITS + 1 > GRAY_BITS) begin : g_pointer_size
    $error("rx_frame_fifo: a pointer of %0d bits is wider than the Gray functions", ADDR_BITS + 1);
  end

  // Decode a pointer in two registered steps, the upper half first,
  // because the whole Gray decode in one clock was an eleven-LUT chain at
  // 125 MHz. The binary pointer then lags by one more clock.
  localparam int SPLIT = (ADDR_BITS + 1) / 2;

  typedef logic [ADDR_BITS:SPLIT] upper_t;
  typedef logic [SPLIT-1:0]       lower_t;

  function automatic upper_t upper_binary(input pointer_t gray);
    upper_t binary;
    for (int k = SPLIT; k <= ADDR_BITS; k++) binary[k] = ^(gray >> k);
    return binary;
  endfunction

  function automatic lower_t lower_binary(input logic parity, input lower_t gray);
    lower_t binary;
    for (int k = 0; k < SPLIT; k++) binary[k] = parity ^ (^(gray >> k));
    return binary;
  endfunction

  // Each entry is a byte and a flag on the last byte of its frame.
  logic                 ram_read;
  logic [ADDR_BITS-1:0] ram_addr;
  logic [8:0]           ram_q;

  // crossings
  pointer_t commit_gray, free_gray;

  // clk_rx side

  // The commit pointer and its Gray walker are set only at power-up. A
  // clk_rx reset rewinds the write pointer to the last commit, so a partial
  // frame never reaches clk_eth.
  pointer_t commit_ptr, commit_walk;

  initial begin
    commit_ptr  = '0;
    commit_walk = '0;
    commit_gray = '0;
  end

  pointer_t write_ptr, free_gray_rx, free_rx;
  logic     room, write, dropping, lost;

  sync_bits #(.WIDTH(ADDR_BITS + 1)) sync_free (
    .clk (clk_rx),
    .rst (1'b0),
    .d   (free_gray),
    .q   (free_gray_rx)
  );

  upper_t free_upper;
  lower_t free_lower_gray;

  always_ff @(posedge clk_rx) begin
    free_upper      <= upper_binary(free_gray_rx);
    free_lower_gray <= free_gray_rx[SPLIT-1:0];
    free_rx         <= {free_upper, lower_binary(free_upper[SPLIT], free_lower_gray)};
  end

`ifndef SYNTHESIS
  gray_decode_check #(.BITS(ADDR_BITS + 1)) free_check (
    .clk    (clk_rx),
    .gray   (free_gray_rx),
    .binary (free_rx)
  );
`endif

  // Judge the room from the last cycle's pointers. With at most one write
  // per cycle, two entries free then leave at least one now. The compare
  // is registered too, because behind the subtraction it put two carry
  // chains before the RAM's write enable at 125 MHz.
  always_ff @(posedge clk_rx)
    room <= pointer_t'(write_ptr - free_rx) < pointer_t'(DEPTH - 1);

  assign write = in_valid && !dropping && room;

  // Read every cycle, so the reader's compares stay off the RAM's enable.
  // The reader knows which reads count.
  dual_port_ram #(.ADDR_BITS(ADDR_BITS), .DATA_BITS(9)) ram (
    .write_clk  (clk_rx),
    .write_en   (write),
    .write_addr (write_ptr[ADDR_BITS-1:0]),
    .write_data ({in_last, in_data}),
    .read_clk   (clk_eth),
    .read_en    (1'b1),
    .read_addr  (ram_addr),
    .read_data  (ram_q)
  );

  // commit a good frame whole, or rewind
  always_ff @(posedge clk_rx) begin
    lost <= 1'b0;
    if (rst_rx) begin
      write_ptr <= commit_ptr;
      dropping  <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        dropping <= 1'b0;
        if (in_good && write) begin
          write_ptr  <= write_ptr + 1'b1;
          commit_ptr <= write_ptr + 1'b1;
        end else begin
          write_ptr <= commit_ptr;
          lost      <= in_good;
        end
      end else if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end else begin
        dropping <= 1'b1;
      end
    end
  end

  // publish the commit pointer one step at a time
  pointer_t commit_step;

  assign commit_step = commit_walk + 1'b1;

  always_ff @(posedge clk_rx)
    if (commit_walk != commit_ptr) begin
      commit_walk <= commit_step;
      commit_gray <= pointer_t'(to_gray(gray_t'(commit_step)));
    end

  pulse_sync lost_sync (
    .src_clk   (clk_rx),
    .src_rst   (rst_rx),
    .src_pulse (lost),
    .dst_clk   (clk_eth),
    .dst_rst   (1'b0),
    .dst_pulse (overflow)
  );

  // clk_eth side
  pointer_t free_walk, commit_gray_eth;

  initial begin
    free_walk = '0;
    free_gray = '0;
  end

  sync_bits #(.WIDTH(ADDR_BITS + 1)) sync_commit (
    .clk (clk_eth),
    .rst (1'b0),
    .d   (commit_gray),
    .q   (commit_gray_eth)
  );

  upper_t commit_upper;
  lower_t commit_lower_gray;

  always_ff @(posedge clk_eth) begin
    commit_upper      <= upper_binary(commit_gray_eth);
    commit_lower_gray <= commit_gray_eth[SPLIT-1:0];
    committed         <= {commit_upper, lower_binary(commit_upper[SPLIT], commit_lower_gray)};
  end

`ifndef SYNTHESIS
  gray_decode_check #(.BITS(ADDR_BITS + 1)) commit_check (
    .clk    (clk_eth),
    .gray   (commit_gray_eth),
    .binary (committed)
  );
`endif

  // publish the free pointer one step at a time
  pointer_t free_step;

  assign free_step = free_walk + 1'b1;

  always_ff @(posedge clk_eth)
    if (free_walk != free_ptr) begin
      free_walk <= free_step;
      free_gray <= pointer_t'(to_gray(gray_t'(free_step)));
    end

  // read port
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ram_read;
  /* verilator lint_on UNUSEDSIGNAL */

  ram_reader #(.ADDR_BITS(ADDR_BITS), .DATA_BITS(9)) reader (
    .clk        (clk_eth),
    .rst        (rst_eth),
    .start      (read_start),
    .start_addr (read_addr),
    .limit      (committed),
    .stop       (read_stop),
    .read_en    (ram_read),
    .read_addr  (ram_addr),
    .read_data  (ram_q),
    .out_valid  (out_valid),
    .out_data   ({out_end, out_data}),
    .out_addr   (out_addr),
    .out_ready  (out_ready)
  );

endmodule
