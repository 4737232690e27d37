// Polyphase channelizer
module channelizer
  import scanner_pkg::*;
#(
  parameter int NUM_RASTERS = 20,
  parameter int TAG_BITS    = 64
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic signed [15:0]  in_i,
  input  logic signed [15:0]  in_q,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output subband_t            out,
  output logic [TAG_BITS-1:0] out_tag,
  // a second register of out_valid and out.last, for a load placed far
  // from the other loads of out (synthesis keeps it apart)
  output logic                timer_valid,
  output logic                timer_last
);

  localparam int TAG_DEPTH = 8;

  // frame tags, taken the clock after sample 16m and released with the frame's last raster
  logic [TAG_BITS-1:0] tag_mem [TAG_DEPTH];
  logic [3:0]          in_phase;
  logic [2:0]          tag_wr, tag_rd;
  logic                tag_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_phase <= '0;
      tag_wr   <= '0;
    end else if (in_valid) begin
      in_phase <= in_phase + 1'b1;
      if (in_phase == 4'd0)
        tag_wr <= tag_wr + 1'b1;
    end
  end

  // Register the tag write, so the queue can sit at the output end. in_tag
  // comes one clock after its sample, so it is written as it arrives.
  logic       tag_we;
  logic [2:0] tag_addr;

  always_ff @(posedge clk) begin
    if (rst)
      tag_we <= 1'b0;
    else
      tag_we <= in_valid && in_phase == 4'd0;
    tag_addr <= tag_wr;
  end

  always_ff @(posedge clk) begin
    if (tag_we)
      tag_mem[tag_addr] <= in_tag;
  end

  // branch filters
  logic               start_ok, frame_start;
  logic               branch_valid, branch_odd;
  logic [4:0]         branch;
  logic signed [16:0] branch_i, branch_q;

  polyphase_bank bank (
    .clk,
    .rst,
    .in_valid,
    .in_i,
    .in_q,
    .start_ok,
    .frame_start,
    .branch_valid,
    .branch,
    .branch_odd,
    .branch_i,
    .branch_q
  );

  // four frame buffers between the filters and the FFT
  // The odd-frame shift by 16 branches is applied on the write address.
  logic [2:0]  frames_started, frames_done, frames_fed, frames_freed;
  logic [1:0]  write_buffer;
  logic [6:0]  frame_read_addr;
  logic [33:0] frame_read_data;

  assign write_buffer = frames_done[1:0];

  dual_port_ram #(.ADDR_BITS(9), .DATA_BITS(34)) frame_mem (
    .write_clk  (clk),
    .write_en   (branch_valid),
    .write_addr ({2'b00, write_buffer, branch[4] ^ branch_odd, branch[3:0]}),
    .write_data ({branch_i, branch_q}),
    .read_clk   (clk),
    .read_en    (1'b1),
    .read_addr  ({2'b00, frame_read_addr}),
    .read_data  (frame_read_data)
  );

  // start_ok is registered for timing and held low on the clock after a
  // start, so it never acts on a count that has not caught up yet.
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_started <= '0;
      frames_done    <= '0;
      start_ok       <= 1'b0;
    end else begin
      start_ok <= 3'(frames_started - frames_freed) < 3'd4 && !frame_start;
      if (frame_start)
        frames_started <= frames_started + 1'b1;
      if (branch_valid && branch == 5'd0)
        frames_done <= frames_done + 1'b1;
    end
  end

  // feed whole frames into the FFT on 32-clock slots
  logic [4:0]  slot_pos;
  logic        slot_active;
  logic [1:0]  read_buffer;
  logic        fft_in_valid;
  logic [4:0]  fft_in_pos;
  logic [33:0] fft_in_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pos     <= '0;
      slot_active  <= 1'b0;
      frames_fed   <= '0;
      frames_freed <= '0;
    end else begin
      slot_pos <= slot_pos + 1'b1;
      if (slot_pos == 5'd31) begin
        slot_active <= frames_done != frames_fed;
        if (frames_done != frames_fed)
          frames_fed <= frames_fed + 1'b1;
        if (slot_active)
          frames_freed <= frames_freed + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_pos == 5'd31)
      read_buffer <= frames_fed[1:0];
  end

  // Read the frame buffer through the block RAM's address and output
  // registers. The word leaves two clocks after its slot position. A freed
  // buffer is written again no sooner than one pass of the branch pipeline
  // later, so the lag is safe.
  logic [4:0] read_pos;
  logic       read_valid;

  assign frame_read_addr = {read_buffer, slot_pos};
  assign fft_in_word     = frame_read_data;

  always_ff @(posedge clk) begin
    read_pos   <= slot_pos;
    fft_in_pos <= read_pos;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      fft_in_valid <= 1'b0;
    end else begin
      read_valid   <= slot_active;
      fft_in_valid <= read_valid;
    end
  end

  // transform
  logic               fft_valid;
  logic [4:0]         fft_pos;
  logic signed [16:0] fft_i, fft_q;

  fft32 fft (
    .clk,
    .rst,
    .in_valid  (fft_in_valid),
    .in_pos    (fft_in_pos),
    .in_i      (fft_in_word[33:17]),
    .in_q      (fft_in_word[16:0]),
    .out_valid (fft_valid),
    .out_pos   (fft_pos),
    .out_i     (fft_i),
    .out_q     (fft_q)
  );

  // keep the raster bins, stored by raster in two halves
  // Position n of the output carries bin k with k mod 32 = bitreverse(n).
  function automatic logic [4:0] raster_of(input logic [4:0] position);
    logic [4:0] bin;
    for (int b = 0; b < 5; b++)
      bin[b] = position[4 - b];
    return bin + 5'(NUM_RASTERS / 2);
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sh7fff;
    else if (value < -17'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // register the bin writes, so the output buffer can sit at the output end
  (* ram_style = "distributed" *)
  logic [31:0] bin_mem [64];
  logic        bin_half;
  logic [4:0]  fft_raster;
  logic        bin_we, bin_done, bin_done_half;
  logic [5:0]  bin_addr;
  logic [31:0] bin_data;

  assign fft_raster = raster_of(fft_pos);

  always_ff @(posedge clk) begin
    bin_addr <= {bin_half, fft_raster};
    bin_data <= {sat16(fft_i), sat16(fft_q)};
    if (bin_we)
      bin_mem[bin_addr] <= bin_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_we   <= 1'b0;
      bin_done <= 1'b0;
      bin_half <= 1'b0;
    end else begin
      bin_we   <= fft_valid && int'(fft_raster) < NUM_RASTERS;
      bin_done <= fft_valid && fft_pos == 5'd31;
      if (fft_valid && fft_pos == 5'd31)
        bin_half <= !bin_half;
    end
    bin_done_half <= bin_half;
  end

  // read the rasters out in order once the last bin of a frame is written
  logic       emit, emit_half, word_valid;
  logic [4:0] emit_raster;

  assign tag_pop = emit && int'(emit_raster) == NUM_RASTERS - 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit        <= 1'b0;
      emit_raster <= '0;
      tag_rd      <= '0;
      word_valid  <= 1'b0;
      out_valid   <= 1'b0;
      timer_valid <= 1'b0;
    end else begin
      if (bin_done) begin
        emit        <= 1'b1;
        emit_half   <= bin_done_half;
        emit_raster <= '0;
      end else if (emit) begin
        emit        <= !tag_pop;
        emit_raster <= emit_raster + 1'b1;
      end
      if (tag_pop)
        tag_rd <= tag_rd + 1'b1;
      word_valid  <= emit;
      out_valid   <= word_valid;
      timer_valid <= word_valid;
    end
  end

  // Register each word beside the bin memory before the output register.
  // The memory's read mux and the consumers of the output lie far apart.
  logic [31:0]         word;
  logic [4:0]          word_raster;
  logic                word_last;
  logic [TAG_BITS-1:0] word_tag;

  always_ff @(posedge clk) begin
    word        <= bin_mem[{emit_half, emit_raster}];
    word_raster <= emit_raster;
    word_last   <= tag_pop;
    word_tag    <= tag_mem[tag_rd];

    out.raster <= word_raster;
    out.last   <= word_last;
    timer_last <= word_last;
    out.i      <= $signed(word[31:16]);
    out.q      <= $signed(word[15:0]);
    out_tag    <= word_tag;
  end

`ifndef SYNTHESIS
  initial begin
    if (NUM_RASTERS != 20 && NUM_RASTERS != 22)
      $fatal(1, "channelizer: NUM_RASTERS must be 20 or 22");
  end

  always @(posedge clk) begin
    if (!rst && in_valid && in_phase == 4'd0 && 3'(tag_wr - tag_rd) == 3'(TAG_DEPTH - 1))
      $error("channelizer: too many frames in flight");
    if (!rst && bin_done && emit && !tag_pop)
      $error("channelizer: raster read-out overrun");
  end
`endif

endmodule
