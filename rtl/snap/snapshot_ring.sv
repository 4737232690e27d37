// SRAM ring controller
module snapshot_ring
  import command_pkg::*;
  import snapshot_pkg::*;
#(
  parameter int WAITING_BITS = 6
) (
  input  logic                    clk_sram,
  input  logic                    rst_sram,

  // register requests from clk_ref
  input  logic                    command_toggle,
  input  command_t                command,
  output logic                    reply_toggle,
  output op_status_t              reply_status,
  output logic [31:0]             reply_data,
  input  logic                    loss_pending,
  output logic                    loss_recorded,

  // captured words from the write FIFO
  input  logic                    word_valid,
  input  logic [WORD_BITS-1:0]    word_data,
  output logic                    word_ready,

  // readback headers and words towards clk_eth
  output logic                    readback_write,
  output logic [ENTRY_BITS-1:0]   readback_entry,
  input  logic                    readback_almost_full,
  input  logic [WAITING_BITS-1:0] readback_waiting,
  input  logic                    packets_busy,

  // SRAM bus cycles
  output logic                    bus_valid,
  output logic                    bus_write,
  output logic [ADDRESS_BITS-1:0] bus_address,
  output logic [WORD_BITS-1:0]    bus_data,
  output logic                    bus_reading,
  input  logic                    read_valid,
  input  logic [WORD_BITS-1:0]    read_data,
  input  logic                    write_done
);

  localparam logic [COUNT_BITS-1:0] PACKET_LIMIT = COUNT_BITS'(PACKET_WORDS);

  // Keep the ring through every reset but power-up, so the record before
  // a dropout stays readable. Its initial values are the power-up state.
  ring_state_t             state;
  logic [ADDRESS_BITS-1:0] ring_pointer;
  logic [ADDRESS_BITS-1:0] stop_address;
  logic [CAUSE_BITS-1:0]   cause;
  logic [2:0]              source;
  logic [ADDRESS_BITS-1:0] post_count;
  logic [ADDRESS_BITS-1:0] post_remaining;
  logic                    post_is_zero, post_is_one, remaining_is_one;
  logic                    mark_next;
  logic                    command_seen, reply_next;

  // synchronize the request toggle, the clock-loss level and clk_eth busy
  logic command_at_sram, loss_at_sram, busy_at_sram, command_new, loss_new;

  sync_bits #(.WIDTH(3)) sync_request (
    .clk (clk_sram),
    .rst (1'b0),
    .d   ({command_toggle, loss_pending, packets_busy}),
    .q   ({command_at_sram, loss_at_sram, busy_at_sram})
  );

  assign command_new = command_at_sram != command_seen;
  assign loss_new    = loss_at_sram && !loss_recorded;

  // readback position
  logic [ADDRESS_BITS-1:0] read_address;
  logic [COUNT_BITS-1:0]   read_left;
  logic [8:0]              packet_left;
  logic [2:0]              reads_in_flight;
  logic                    read_more, reads_done;
  packet_header_t          header;

  assign read_more  = read_left != '0;
  assign reads_done = reads_in_flight == '0 && !bus_valid;

  // The readback ends when clk_eth has sent its last packet. The FIFO count
  // and the busy level cross separately, so both must show it in two cycles
  // running.
  logic packets_idle, packets_idle_before;

  assign packets_idle = reads_done && !readback_write && readback_waiting == '0 && !busy_at_sram;

  always_ff @(posedge clk_sram)
    packets_idle_before <= packets_idle;

  always_comb begin
    header.address = read_address;
    header.last    = read_left <= PACKET_LIMIT;
    header.words   = read_left < PACKET_LIMIT ? 9'(read_left) : 9'(PACKET_WORDS);
  end

  // space the two bus directions four cycles apart
  logic       last_write, direction_write, quiet;
  logic [2:0] turnaround;
  logic       may_write, may_read;

  assign direction_write = bus_valid ? bus_write : last_write;
  assign quiet           = !bus_valid && turnaround == '0;
  assign may_write       = direction_write || quiet;
  assign may_read        = !direction_write || quiet;

  // take a word when it is written or dropped
  logic ring_open, take_word, pps_hit;

  assign ring_open  = state == RING_RUNNING || state == RING_POST_TRIGGER;
  assign take_word  = word_valid && !command_new && (!ring_open || may_write);
  assign word_ready = take_word;
  assign pps_hit    = state == RING_RUNNING && source[SOURCE_PPS] && word_data[FLAG_PPS];

  initial begin
    state            = RING_STOPPED;
    ring_pointer     = '0;
    stop_address     = '0;
    cause            = '0;
    source           = '0;
    post_count       = '0;
    post_remaining   = '0;
    post_is_zero     = 1'b1;
    post_is_one      = 1'b0;
    remaining_is_one = 1'b0;
    mark_next        = 1'b0;
    command_seen     = 1'b0;
    reply_next       = 1'b0;
    reply_toggle     = 1'b0;
    reply_status     = OP_OK;
    reply_data       = '0;
    loss_recorded    = 1'b0;
    read_address     = '0;
    read_left        = '0;
    packet_left      = '0;
    last_write       = 1'b1;
    turnaround       = '0;
    bus_valid        = 1'b0;
    bus_write        = 1'b1;
    bus_address      = '0;
    bus_data         = '0;
    readback_write   = 1'b0;
    readback_entry   = '0;
    reads_in_flight  = '0;
  end

  // run the ring
  always_ff @(posedge clk_sram) begin
    bus_valid      <= 1'b0;
    readback_write <= 1'b0;
    command_seen   <= command_at_sram;
    reply_toggle   <= reply_next;

    if (read_valid && state == RING_READBACK) begin
      readback_write <= 1'b1;
      readback_entry <= {1'b0, read_data};
    end

    if (bus_valid) begin
      last_write <= bus_write;
      turnaround <= 3'd4;
    end else if (turnaround != '0) begin
      turnaround <= turnaround - 1'b1;
    end

    if (write_done) stop_address <= stop_address + 1'b1;

    // Execute a request, or refuse it while in reset. The reply toggle
    // follows the answer one cycle later.
    if (command_new) begin
      reply_next   <= command_at_sram;
      reply_status <= OP_OK;
      reply_data   <= '0;
      if (rst_sram) begin
        reply_status <= OP_DOMAIN_IN_RESET;
      end else begin
        case (command.kind)
          COMMAND_STATUS: reply_data <= 32'({cause, state});
          COMMAND_STOP:   reply_data <= 32'(stop_address);
          COMMAND_READ_GO: begin
            if (command.read_go && state != RING_STOPPED) begin
              reply_status <= OP_BUSY;
            end else if (command.read_go && command.read_count != '0) begin
              state        <= RING_READBACK;
              read_address <= command.read_start;
              read_left    <= command.read_count;
              packet_left  <= '0;
            end
          end
          // A stop ends a running or triggered ring at once, whatever the
          // trigger sources, and takes precedence over arm and trigger.
          default: begin
            if (command.stop) begin
              if (state == RING_READBACK) begin
                reply_status <= OP_BUSY;
              end else if (ring_open) begin
                state             <= RING_STOPPED;
                cause[CAUSE_STOP] <= 1'b1;
              end
            end else if ((command.arm || command.trigger) && state == RING_READBACK
                || command.arm && state != RING_STOPPED) begin
              reply_status <= OP_BUSY;
            end else if (command.arm) begin
              source       <= command.trigger_source;
              post_count   <= command.post_count;
              post_is_zero <= command.post_count == '0;
              post_is_one  <= command.post_count == ADDRESS_BITS'(1);
              cause        <= '0;
              mark_next    <= 1'b0;
              state        <= RING_RUNNING;
              if (command.trigger && command.trigger_source[SOURCE_REGISTER]) begin
                cause[SOURCE_REGISTER] <= 1'b1;
                post_remaining         <= command.post_count;
                remaining_is_one       <= command.post_count == ADDRESS_BITS'(1);
                mark_next              <= 1'b1;
                if (command.post_count == '0) state <= RING_STOPPED;
                else                          state <= RING_POST_TRIGGER;
              end
            end else if (command.trigger && state == RING_RUNNING && source[SOURCE_REGISTER]) begin
              cause[SOURCE_REGISTER] <= 1'b1;
              post_remaining         <= post_count;
              remaining_is_one       <= post_is_one;
              mark_next              <= 1'b1;
              if (post_is_zero) state <= RING_STOPPED;
              else              state <= RING_POST_TRIGGER;
            end
          end
        endcase
      end

    // write or drop a word
    end else if (take_word && ring_open && !rst_sram) begin
      if (pps_hit) begin
        cause[SOURCE_PPS] <= 1'b1;
        post_remaining    <= post_count - 1'b1;
        remaining_is_one  <= post_count == ADDRESS_BITS'(2);
        if (post_is_zero || post_is_one) state <= RING_STOPPED;
        else                             state <= RING_POST_TRIGGER;
      end else if (state == RING_POST_TRIGGER) begin
        mark_next        <= 1'b0;
        post_remaining   <= post_remaining - 1'b1;
        remaining_is_one <= post_remaining == ADDRESS_BITS'(2);
        if (remaining_is_one) state <= RING_STOPPED;
      end
      if (!(pps_hit && post_is_zero)) begin
        bus_valid    <= 1'b1;
        bus_write    <= 1'b1;
        bus_address  <= ring_pointer;
        bus_data     <= word_data;
        bus_data[FLAG_TRIGGER] <= pps_hit || mark_next;
        ring_pointer <= ring_pointer + 1'b1;
      end

    // Read back one packet after another. A header waits until the reads
    // of the packet before have returned, so it never meets their words.
    end else if (state == RING_READBACK && !rst_sram) begin
      if (packet_left == '0 && read_more && reads_done && !readback_almost_full) begin
        readback_write <= 1'b1;
        readback_entry <= {1'b1, (ENTRY_BITS - 1 - $bits(packet_header_t))'(0), header};
        packet_left    <= header.words;
      end else if (packet_left != '0 && may_read && !readback_almost_full) begin
        bus_valid    <= 1'b1;
        bus_write    <= 1'b0;
        bus_address  <= read_address;
        read_address <= read_address + 1'b1;
        read_left    <= read_left - 1'b1;
        packet_left  <= packet_left - 1'b1;
      end else if (!read_more && packet_left == '0 && packets_idle && packets_idle_before) begin
        state <= RING_STOPPED;
      end
    end

    // A readback ends at a reset. The words already in the readback FIFO
    // are dropped with it, and clk_eth keeps only whole packets.
    if (rst_sram && state == RING_READBACK) begin
      state       <= RING_STOPPED;
      read_left   <= '0;
      packet_left <= '0;
    end

    // record a clock loss, as a trigger if it is enabled
    if (loss_new) begin
      loss_recorded <= 1'b1;
      if (ring_open && source[SOURCE_CLOCK_LOSS]) begin
        state                    <= RING_STOPPED;
        cause[SOURCE_CLOCK_LOSS] <= 1'b1;
      end
    end else if (!loss_at_sram) begin
      loss_recorded <= 1'b0;
    end
  end

  // count reads until their words return
  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      reads_in_flight <= '0;
    end else begin
      case ({bus_valid && !bus_write, read_valid && reads_in_flight != '0})
        2'b10:   reads_in_flight <= reads_in_flight + 1'b1;
        2'b01:   reads_in_flight <= reads_in_flight - 1'b1;
        default: ;
      endcase
    end
  end

  assign bus_reading = state == RING_READBACK || reads_in_flight != '0;

endmodule
