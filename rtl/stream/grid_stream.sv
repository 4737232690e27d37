// Grid stream

module grid_stream
  import scanner_pkg::*;
(
  // scanner reads, interval descriptors and settings in clk_dp
  input  logic                   clk_dp,
  input  logic                   rst_dp,
  input  logic                   grid_on,
  input  logic [RASTER_BITS-1:0] grid_raster,
  input  logic                   interval_valid,
  input  interval_desc_t         interval_desc,
  output logic [RASTER_BITS-1:0] stream_raster,
  input  logic [52:0]            stream_tap,

  // type 0x04 payloads in clk_eth
  input  logic                   clk_eth,
  input  logic                   rst_eth,
  output logic                   grid_valid,
  output logic [7:0]             grid_data,
  output logic                   grid_last,
  output logic [15:0]            grid_length,
  input  logic                   grid_ready
);

  localparam int                     PACKET_TIMINGS = 96;
  localparam logic [TIMING_BITS-1:0] LAST_TIMING    = TIMING_BITS'(TIMINGS - 1);

  typedef struct packed {
    logic                   valid;
    logic [RASTER_BITS-1:0] raster;
    logic [15:0]            interval;
    logic [1:0]             sequence_id;
    logic [TIMING_BITS-1:0] timing;
    logic [GRID_BITS-1:0]   value;
  } tap_t;

  // one visit: its first timing and its timing count, up to 384
  typedef struct packed {
    logic [31:0]            dwell;
    logic [15:0]            interval;
    logic [RASTER_BITS-1:0] raster;
    logic [TIMING_BITS-1:0] first;
    logic [8:0]             count;
  } info_t;

  // register the cells and compare with the raster in use
  /* verilator lint_off UNUSEDSIGNAL */
  tap_t                   read_cell;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   active_on, settle, matched;
  logic [RASTER_BITS-1:0] active_raster;

  always_ff @(posedge clk_dp) begin
    read_cell <= tap_t'(stream_tap);
    matched   <= stream_tap[52] && stream_tap[51:47] == active_raster && active_on && !rst_dp;
  end

  assign stream_raster = active_raster;

  // keep the dwell number of the newest interval
  logic [31:0] newest_dwell;

  always_ff @(posedge clk_dp)
    if (interval_valid) newest_dwell <= interval_desc.dwell;

  /* verilator lint_off UNUSEDSIGNAL */
  logic descriptor_unused;

  assign descriptor_unused = ^{interval_desc.interval, interval_desc.first_sample, interval_desc.bursts,
                              interval_desc.threshold, interval_desc.stamp};
  /* verilator lint_on UNUSEDSIGNAL */

  // Follow the visits of the raster in use. An interval's grid starts with
  // the visit whose first cell is timing 0 and ends with the visit that
  // reaches timing 1999. The settings change only between two grids, and the
  // cells already in the pipeline are skipped for one cycle after a change.
  logic                   in_interval, collecting, visit_start, pass_start, visit_end;
  logic [1:0]             last_sequence;
  logic [8:0]             offset, cell_offset, visit_count;
  logic [TIMING_BITS-1:0] visit_first, visit_last;
  logic [15:0]            visit_interval;
  logic [31:0]            visit_dwell;
  logic                   room, keep, adopt, differs;

  assign pass_start  = read_cell.sequence_id != last_sequence;
  assign visit_start = read_cell.sequence_id == 2'd0 && last_sequence != 2'd0;
  assign cell_offset = pass_start ? '0 : offset + 1'b1;
  assign visit_end   = read_cell.sequence_id == 2'd2 && read_cell.timing == visit_last;
  assign adopt       = !in_interval && differs;
  assign keep        = visit_start ? (read_cell.timing == '0 || in_interval) && room : collecting;

  // Compare the settings one cycle ahead of their use, against the values
  // that the raster in use will hold after this cycle, so a change is
  // adopted once and one cycle after it arrives.
  always_ff @(posedge clk_dp) begin
    if (rst_dp || adopt) differs <= 1'b0;
    else                 differs <= grid_on != active_on || grid_raster != active_raster;
  end

  logic                 commit;
  logic [2:0]           write;
  logic [8:0]           write_offset;
  logic [GRID_BITS-1:0] write_value;

  // Start the commit at 0 at configuration, because the FIFO's commit count
  // takes it at every edge and is set only at power-up.
  initial commit = 1'b0;

  always_ff @(posedge clk_dp) begin
    write  <= '0;
    commit <= 1'b0;
    settle <= 1'b0;
    if (rst_dp) begin
      in_interval   <= 1'b0;
      collecting    <= 1'b0;
      last_sequence <= 2'd2;
      active_on     <= grid_on;
      active_raster <= grid_raster;
      settle        <= 1'b1;
    end else begin
      if (adopt) begin
        active_on     <= grid_on;
        active_raster <= grid_raster;
        last_sequence <= 2'd2;
        settle        <= 1'b1;
      end

      if (matched && !settle && !adopt) begin
        last_sequence <= read_cell.sequence_id;
        offset        <= cell_offset;
        collecting    <= keep;

        if (visit_start) begin
          visit_first    <= read_cell.timing;
          visit_interval <= read_cell.interval;
          if (read_cell.timing == '0) begin
            in_interval <= 1'b1;
            visit_dwell <= newest_dwell;
          end
        end
        if (read_cell.sequence_id == 2'd0) begin
          visit_count <= cell_offset + 1'b1;
          visit_last  <= read_cell.timing;
        end

        write[read_cell.sequence_id] <= keep;
        write_offset                 <= cell_offset;
        write_value                  <= read_cell.value;

        if (visit_end) begin
          commit     <= keep;
          collecting <= 1'b0;
          if (read_cell.timing == LAST_TIMING) in_interval <= 1'b0;
        end
      end
    end
  end

  // buffer whole packets for clk_eth
  info_t write_info, read_info;

  assign write_info = {visit_dwell, visit_interval, active_raster, visit_first, visit_count};

  logic                                available, fetch, release_visit;
  logic [8:0]                          fetch_offset;
  logic [SEQUENCES-1:0][GRID_BITS-1:0] read_data;
  logic [$bits(info_t)-1:0]            read_info_bits;

  packet_fifo #(
    .LANES       (SEQUENCES),
    .LANE_BITS   (GRID_BITS),
    .OFFSET_BITS (9),
    .INFO_BITS   ($bits(info_t))
  ) fifo (
    .wr_clk       (clk_dp),
    .wr_room      (room),
    .wr_enable    (write),
    .wr_offset    (write_offset),
    .wr_data      ({SEQUENCES{write_value}}),
    .wr_commit    (commit),
    .wr_info      (write_info),
    .rd_clk       (clk_eth),
    .rd_available (available),
    .rd_info      (read_info_bits),
    .rd_fetch     (fetch),
    .rd_offset    (fetch_offset),
    .rd_data      (read_data),
    .rd_release   (release_visit)
  );

  assign read_info = info_t'(read_info_bits);

  // Split each visit into packets of up to 96 timings. The packet position
  // is not reset, so a clk_eth reset sends the packet in flight again.
  typedef enum logic [2:0] {SEND_IDLE, SEND_SIZE, SEND_LENGTH, SEND_START, SEND_WAIT} send_t;

  send_t                  send_state;
  logic [8:0]             packet_offset, packet_timings, timings_left;
  logic [TIMING_BITS-1:0] packet_first;
  logic [15:0]            packet_length;
  logic                   start, packet_done, final_packet;
  logic [5:0][31:0]       header;

  initial packet_offset = '0;

  assign header[0] = {16'h5353, 8'h01, 8'h04};
  assign header[1] = 32'd0;
  assign header[2] = read_info.dwell;
  assign header[3] = {16'd0, read_info.interval};
  assign header[4] = {3'd0, read_info.raster, 8'd0, 5'd0, packet_first};
  assign header[5] = {7'd0, packet_timings, 16'd0};

  assign start         = send_state == SEND_START;
  assign release_visit = packet_done && final_packet;

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      send_state <= SEND_IDLE;
    end else begin
      case (send_state)
        SEND_IDLE:
          if (available) begin
            timings_left <= read_info.count - packet_offset;
            packet_first <= read_info.first + TIMING_BITS'(packet_offset);
            send_state   <= SEND_SIZE;
          end

        SEND_SIZE: begin
          final_packet   <= timings_left <= 9'(PACKET_TIMINGS);
          packet_timings <= timings_left <= 9'(PACKET_TIMINGS) ? timings_left : 9'(PACKET_TIMINGS);
          send_state     <= SEND_LENGTH;
        end

        // 24 header bytes and 12 per timing
        SEND_LENGTH: begin
          packet_length <= 16'd24 + {4'd0, packet_timings, 3'd0} + {5'd0, packet_timings, 2'd0};
          send_state    <= SEND_START;
        end

        SEND_START:
          send_state <= SEND_WAIT;

        default:
          if (packet_done) begin
            packet_offset <= final_packet ? '0 : packet_offset + 9'(PACKET_TIMINGS);
            send_state    <= SEND_IDLE;
          end
      endcase
    end
  end

  logic [SEQUENCES-1:0][31:0] entry;

  for (genvar s = 0; s < SEQUENCES; s++) begin : g_entry
    assign entry[s] = 32'(read_data[s]);
  end

  /* verilator lint_off PINCONNECTEMPTY */
  payload_reader #(
    .HEADER_WORDS (6),
    .LANES        (SEQUENCES),
    .OFFSET_BITS  (9)
  ) reader (
    .clk          (clk_eth),
    .rst          (rst_eth),
    .start        (start),
    .header       (header),
    .first_offset (packet_offset),
    .entries      (10'(packet_timings)),
    .length       (packet_length),
    .busy         (),
    .done         (packet_done),
    .fetch        (fetch),
    .fetch_offset (fetch_offset),
    .entry        (entry),
    .out_valid    (grid_valid),
    .out_data     (grid_data),
    .out_last     (grid_last),
    .out_ready    (grid_ready),
    .out_length   (grid_length)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
