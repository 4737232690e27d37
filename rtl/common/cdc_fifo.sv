// Dual-clock FIFO

module cdc_fifo
  import scanner_pkg::*;
#(
  parameter int DATA_BITS   = 32,
  parameter int ADDR_BITS   = 4,
  parameter bit FWFT        = 1'b1,
  parameter int ALMOST_FULL = (1 << ADDR_BITS) - 2
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_en,
  input  logic [DATA_BITS-1:0] wr_data,
  output logic                 wr_full,
  output logic                 wr_almost_full,
  output logic [ADDR_BITS:0]   wr_count,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_en,
  output logic [DATA_BITS-1:0] rd_data,
  output logic                 rd_valid,
  output logic [ADDR_BITS:0]   rd_count
);

  localparam int DEPTH = 1 << ADDR_BITS;

  if (ADDR_BITS + 1 > GRAY_BITS) begin : g_pointer_size
    $error("cdc_fifo: a pointer of %0d bits is wider than the Gray functions", ADDR_BITS + 1);
  end

  // Hold each side in reset while the other side's reset is asserted. Either
  // reset then empties the whole FIFO, the pointers restart together, and the
  // first word written after a reset is the first word read. wr_full stays
  // asserted while the write side is held, so no write is accepted then.
  logic wr_reset, rd_reset;

  reset_sync wr_side_reset (.clk(wr_clk), .rst_in(wr_rst | rd_rst), .rst_out(wr_reset));
  reset_sync rd_side_reset (.clk(rd_clk), .rst_in(rd_rst | wr_rst), .rst_out(rd_reset));

  // count in binary and Gray code
  logic [ADDR_BITS:0] wr_bin, wr_next, wr_gray, rd_bin, rd_next, rd_gray;

  assign wr_next = wr_bin + 1'b1;
  assign rd_next = rd_bin + 1'b1;

  // store the words
  (* ram_style = (ADDR_BITS >= 8) ? "block" : "distributed" *)
  logic [DATA_BITS-1:0] mem [DEPTH];

  // write and count free space
  logic [ADDR_BITS:0] rd_gray_at_wr, rd_bin_at_wr;
  logic               write;

  sync_bits #(.WIDTH(ADDR_BITS + 1)) sync_rd_gray (
    .clk (wr_clk),
    .rst (wr_reset),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  // Decide full from the Gray pointers, which keeps the decode and the
  // subtraction out of the write path, and decode the read pointer a cycle
  // late for the count, which can only overstate the words written.
  always_ff @(posedge wr_clk)
    if (wr_reset) rd_bin_at_wr <= '0;
    else          rd_bin_at_wr <= (ADDR_BITS + 1)'(from_gray(gray_t'(rd_gray_at_wr)));

  assign wr_count       = wr_bin - rd_bin_at_wr;
  assign wr_full        = wr_gray == {~rd_gray_at_wr[ADDR_BITS -: 2], rd_gray_at_wr[ADDR_BITS-2:0]} || wr_reset;
  assign wr_almost_full = wr_count >= (ADDR_BITS + 1)'(ALMOST_FULL);
  assign write          = wr_en && !wr_full;

  always_ff @(posedge wr_clk)
    if (write) mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_next;
      wr_gray <= (ADDR_BITS + 1)'(to_gray(gray_t'(wr_next)));
    end
  end

  // fetch and count waiting words
  logic [ADDR_BITS:0] wr_gray_at_rd, wr_bin_at_rd;
  logic               rd_empty, fetch;

  sync_bits #(.WIDTH(ADDR_BITS + 1)) sync_wr_gray (
    .clk (rd_clk),
    .rst (rd_reset),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  // Decode the write pointer a cycle late, which keeps the decode and the
  // count's subtraction apart. The count only lags behind the writes.
  always_ff @(posedge rd_clk)
    if (rd_reset) wr_bin_at_rd <= '0;
    else          wr_bin_at_rd <= (ADDR_BITS + 1)'(from_gray(gray_t'(wr_gray_at_rd)));

  assign rd_count     = wr_bin_at_rd - rd_bin;
  // Compare the Gray pointers for empty, which keeps the subtraction out of
  // the fetch path.
  assign rd_empty     = wr_gray_at_rd == rd_gray;

  // choose the fetch rule
  if (FWFT) begin : g_fwft
    assign fetch = !rd_empty && (!rd_valid || rd_en);
  end else begin : g_registered
    assign fetch = !rd_empty && rd_en;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (fetch) begin
      rd_bin  <= rd_next;
      rd_gray <= (ADDR_BITS + 1)'(to_gray(gray_t'(rd_next)));
    end
  end

  // register the read port
  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= mem[rd_bin[ADDR_BITS-1:0]];

  // In registered mode rd_valid is a one-cycle strobe after each fetch.
  always_ff @(posedge rd_clk) begin
    if (rd_reset)                rd_valid <= 1'b0;
    else if (fetch)              rd_valid <= 1'b1;
    else if (rd_en || !FWFT)     rd_valid <= 1'b0;
  end

endmodule
