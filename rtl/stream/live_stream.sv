// Live subband stream

module live_stream
  import scanner_pkg::*;
(
  // subband stream and settings in clk_dp
  input  logic                   clk_dp,
  input  logic                   rst_dp,
  input  logic                   live_on,
  input  logic [RASTER_BITS-1:0] live_raster,
  input  logic                   subband_valid,
  input  subband_t               subband,

  // type 0x03 payloads in clk_eth
  input  logic                   clk_eth,
  input  logic                   rst_eth,
  output logic                   live_valid,
  output logic [7:0]             live_data,
  output logic                   live_last,
  output logic [15:0]            live_length,
  input  logic                   live_ready
);

  localparam int SAMPLES = 256;
  localparam int LENGTH  = 16 + 4 * SAMPLES;

  typedef struct packed {
    logic [31:0]            first_sample;
    logic [RASTER_BITS-1:0] raster;
    logic                   after_reset;
  } info_t;

  // register the subband stream
  logic     sample_valid;
  subband_t sample;

  always_ff @(posedge clk_dp) begin
    sample_valid <= subband_valid && !rst_dp;
    sample       <= subband;
  end

  // Adopt the settings at the end of every frame. A change drops the
  // packet being filled, because a packet carries one raster.
  logic                   active_on, frame_end;
  logic [RASTER_BITS-1:0] active_raster;
  logic [31:0]            frame_number;

  assign frame_end = sample_valid && sample.last;

  always_ff @(posedge clk_dp) begin
    if (rst_dp || frame_end) begin
      active_on     <= live_on;
      active_raster <= live_raster;
    end
    if (rst_dp)         frame_number <= '0;
    else if (frame_end) frame_number <= frame_number + 1'b1;
  end

  // fill 256 samples of the selected raster into a slot
  logic                   take, changed, packet_kept, after_reset, commit, room;
  logic [7:0]             sample_index;
  logic [31:0]            first_sample;
  logic [RASTER_BITS-1:0] packet_raster;
  logic                   write;
  logic [7:0]             write_offset;
  logic [31:0]            write_data;

  assign take    = sample_valid && active_on && sample.raster == active_raster;
  assign changed = frame_end && (live_on != active_on || live_raster != active_raster);

  // Start the commit at 0 at configuration, because the FIFO's commit count
  // takes it at every edge and is set only at power-up.
  initial commit = 1'b0;

  always_ff @(posedge clk_dp) begin
    write  <= 1'b0;
    commit <= 1'b0;
    if (rst_dp) begin
      sample_index <= '0;
      packet_kept  <= 1'b0;
      after_reset  <= 1'b1;
    end else begin
      if (changed) sample_index <= '0;

      if (take) begin
        // A full FIFO drops the whole packet, decided at its first sample.
        if (sample_index == '0) begin
          packet_kept   <= room;
          first_sample  <= frame_number;
          packet_raster <= active_raster;
        end
        write        <= sample_index == '0 ? room : packet_kept;
        write_offset <= sample_index;
        write_data   <= {sample.i, sample.q};
        sample_index <= changed ? '0 : sample_index + 1'b1;
        commit       <= sample_index == 8'(SAMPLES - 1) && packet_kept;
      end

      if (commit) after_reset <= 1'b0;
    end
  end

  // buffer whole packets for clk_eth
  info_t write_info, read_info;

  assign write_info = {first_sample, packet_raster, after_reset};

  logic        available, fetch, release_packet;
  logic [7:0]  fetch_offset;
  logic [31:0] read_data;
  logic [$bits(info_t)-1:0] read_info_bits;

  packet_fifo #(
    .LANES       (1),
    .LANE_BITS   (32),
    .OFFSET_BITS (8),
    .INFO_BITS   ($bits(info_t))
  ) fifo (
    .wr_clk       (clk_dp),
    .wr_room      (room),
    .wr_enable    (write),
    .wr_offset    (write_offset),
    .wr_data      (write_data),
    .wr_commit    (commit),
    .wr_info      (write_info),
    .rd_clk       (clk_eth),
    .rd_available (available),
    .rd_info      (read_info_bits),
    .rd_fetch     (fetch),
    .rd_offset    (fetch_offset),
    .rd_data      (read_data),
    .rd_release   (release_packet)
  );

  assign read_info = info_t'(read_info_bits);

  // send each committed packet whole
  logic             busy, start;
  logic [3:0][31:0] header;

  assign header[0] = {16'h5353, 8'h01, 8'h03};
  assign header[1] = 32'd0;
  assign header[2] = read_info.first_sample;
  assign header[3] = {3'd0, read_info.raster, 7'd0, read_info.after_reset, 16'(SAMPLES)};

  always_ff @(posedge clk_eth)
    start <= available && !busy && !start && !rst_eth;

  payload_reader #(
    .HEADER_WORDS (4),
    .LANES        (1),
    .OFFSET_BITS  (8)
  ) reader (
    .clk          (clk_eth),
    .rst          (rst_eth),
    .start        (start),
    .header       (header),
    .first_offset (8'd0),
    .entries      (9'(SAMPLES)),
    .length       (16'(LENGTH)),
    .busy         (busy),
    .done         (release_packet),
    .fetch        (fetch),
    .fetch_offset (fetch_offset),
    .entry        (read_data),
    .out_valid    (live_valid),
    .out_data     (live_data),
    .out_last     (live_last),
    .out_ready    (live_ready),
    .out_length   (live_length)
  );

endmodule
