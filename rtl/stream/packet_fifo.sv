// Dual-clock packet FIFO

module packet_fifo
  import scanner_pkg::*;
#(
  parameter int LANES       = 1,
  parameter int LANE_BITS   = 32,
  parameter int OFFSET_BITS = 8,
  parameter int INFO_BITS   = 32
) (
  // packet writer
  input  logic                             wr_clk,
  output logic                             wr_room,
  input  logic [LANES-1:0]                 wr_enable,
  input  logic [OFFSET_BITS-1:0]           wr_offset,
  input  logic [LANES-1:0][LANE_BITS-1:0]  wr_data,
  input  logic                             wr_commit,
  input  logic [INFO_BITS-1:0]             wr_info,

  // packet reader
  input  logic                             rd_clk,
  output logic                             rd_available,
  output logic [INFO_BITS-1:0]             rd_info,
  input  logic                             rd_fetch,
  input  logic [OFFSET_BITS-1:0]           rd_offset,
  output logic [LANES-1:0][LANE_BITS-1:0]  rd_data,
  input  logic                             rd_release
);

  // Each packet owns one of two fixed slots, so only the packet counts
  // cross, in Gray code, one step at a time. The writer fills a slot at any
  // offsets and commits it with its info word. Nothing is reset: the counts
  // are set at power-up, a writer reset just leaves its slot uncommitted,
  // and a reader reset sends the head packet again from its start.
  localparam int SLOTS = 2;

  typedef logic [1:0] count_t;

  count_t commit_count, commit_gray, release_count, release_gray;

  initial begin
    commit_count  = '0;
    commit_gray   = '0;
    release_count = '0;
    release_gray  = '0;
  end

  // store the packets and their info words
  (* ram_style = "distributed", no_rw_check *)
  logic [INFO_BITS-1:0] info_mem [SLOTS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dual_port_ram #(
      .ADDR_BITS (OFFSET_BITS + 1),
      .DATA_BITS (LANE_BITS)
    ) ram (
      .write_clk  (wr_clk),
      .write_en   (wr_enable[lane]),
      .write_addr ({commit_count[0], wr_offset}),
      .write_data (wr_data[lane]),
      .read_clk   (rd_clk),
      .read_en    (rd_fetch),
      .read_addr  ({release_count[0], rd_offset}),
      .read_data  (rd_data[lane])
    );
  end

  // commit on the write side
  count_t release_gray_wr, commit_next;

  sync_bits #(.WIDTH(2)) sync_release (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (release_gray),
    .q   (release_gray_wr)
  );

  assign commit_next = commit_count + count_t'(wr_commit);

  always_ff @(posedge wr_clk) begin
    if (wr_commit) info_mem[commit_count[0]] <= wr_info;
    commit_count <= commit_next;
    commit_gray  <= count_t'(to_gray(gray_t'(commit_next)));
    wr_room      <= count_t'(commit_next - count_t'(from_gray(gray_t'(release_gray_wr)))) < count_t'(SLOTS);
  end

  // release on the read side
  count_t commit_gray_rd, release_next;

  sync_bits #(.WIDTH(2)) sync_commit (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (commit_gray),
    .q   (commit_gray_rd)
  );

  assign release_next = release_count + count_t'(rd_release);

  always_ff @(posedge rd_clk) begin
    release_count <= release_next;
    release_gray  <= count_t'(to_gray(gray_t'(release_next)));
    rd_available  <= count_t'(from_gray(gray_t'(commit_gray_rd))) != release_next;
    rd_info       <= info_mem[release_next[0]];
  end

endmodule
